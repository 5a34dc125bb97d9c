"""Size and signal pins of two hand-off LEFs of the block: name, direction, use and every port shape."""
import argparse
import sys


def read_lef(path, move_pin=None):
    """The macro's size and {pin: (direction, use, shapes)} of a LEF file; move_pin shifts that pin's first
    rectangle up by one M4 track (0.036 um), for the failing case."""
    try:
        with open(path) as lef:
            lines = lef.read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL: compare_lef: {error}")

    size = None
    pins = {}
    pin = None
    layer = None
    moved = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            size = (words[1], words[3])
        elif words[0] == "PIN" and len(words) == 2:
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif pin is not None and words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] in ("RECT", "POLYGON"):
            coordinates = words[3:] if words[1] == "MASK" else words[1:]
            try:
                values = [float(value) for value in coordinates]
            except ValueError:
                sys.exit(f"FAIL: compare_lef: {path}:{number}: unparsed shape: {line.strip()}")
            if pin == move_pin and not moved and words[0] == "RECT":
                values[1] += 0.036
                values[3] += 0.036
                moved = True
            pins[pin]["shapes"].append((words[0], layer, tuple(round(value, 4) for value in values)))
    if size is None:
        sys.exit(f"FAIL: compare_lef: {path} gives no macro SIZE")
    if move_pin is not None and not moved:
        sys.exit(f"FAIL: compare_lef: {path} has no rectangle of pin {move_pin} to move")
    signal = {name: (entry["direction"], entry["use"], sorted(entry["shapes"]))
              for name, entry in pins.items() if entry["use"] not in ("POWER", "GROUND")}
    return size, signal


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="the earlier release's LEF")
    parser.add_argument("judged", help="the LEF to judge")
    parser.add_argument("--move-pin", help="move one rectangle of this pin of the judged LEF first (failing case)")
    args = parser.parse_args()

    reference_size, reference_pins = read_lef(args.reference)
    judged_size, judged_pins = read_lef(args.judged, args.move_pin)
    if not reference_pins:
        sys.exit(f"FAIL: compare_lef: {args.reference} holds no signal pin")

    failed = False
    if judged_size != reference_size:
        print(f"FAIL: compare_lef: size {' x '.join(judged_size)} against {' x '.join(reference_size)}")
        failed = True
    names = sorted(set(reference_pins) | set(judged_pins))
    differ = [name for name in names if reference_pins.get(name) != judged_pins.get(name)]
    if differ:
        print(f"FAIL: compare_lef: {len(differ)} pins differ in name, direction, use or shape: {' '.join(differ[:10])}")
        failed = True
    print(f"compare_lef: {args.judged}: {judged_size[0]} x {judged_size[1]} um, {len(judged_pins)} signal pins, "
          f"{len(differ)} differ from {args.reference}")
    if failed:
        sys.exit(1)
    print("PASS: compare_lef")


main()
