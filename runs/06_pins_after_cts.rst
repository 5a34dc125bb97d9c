Pins and notch after the clock tree
===================================

The notch pins are placed by our own script, since the pin placer only
works on the die edges. To see that they, the notch and the chains last
beyond placement, we ran the flow's clock tree and global route on run 5's
placed database, with the clock-tree hooks as committed at the time.

The floorplan check on the database after the tree passed every item but
utilization, which is held to 53% only at the first placement::

    FAIL: utilization over the L 59.2% (cells and taps 7890 um2, macros 2889 um2, L 18216 um2), target 53 +- 3
    pass: no wire or strap in the notch (0 found)
    pass: pins on their edges, supplies on M9 (0 misplaced: )
    pass: 8 of 8 chains from scan_in to scan_out, holding 8653 of 8653 scan flops ()

The hold buffers on the chains are followed by the check, so the count
stays 8 of 8. Global routing then found no overflow, with every pin on the
notch edges reached from the core side::

    Total          2394060        492448           20.57%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 367702 um

Other figures of the tree step, for its owner: the macros' clock pins were
moved to drivers at 288 to 302 ps against a target of 299 ps, cfg_clk's
mean arrival was 351 ps against core_clk's 362 ps, and hold repair added
399 buffers and stopped at -48 ps (RSZ-0064), mostly on SI pins. Area grew
from 6,780 to 7,890 um2.

The repair after global routing was stopped by a signal before it
finished, so this run has no routed timing. Detailed routing of the notch
pins was not run on the full design.
