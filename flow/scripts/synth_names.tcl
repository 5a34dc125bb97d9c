# Unpacked arrays are mapped to flops here, one word per element, so that
# every flop keeps the name of its RTL element. The memory passes of synth
# would first widen the words of an array whose elements are written
# together and number its flops anew, which left the rtl check of release
# 1.1 with 439 registers that it could pair only by simulation.
yosys proc
memory_collect
memory_map
