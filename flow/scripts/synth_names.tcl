# Unpacked arrays are mapped to flops here, one word per element, so that
# every flop keeps the name of its RTL element. The memory passes of synth
# would first widen the words of an array whose elements are written
# together and number its flops anew, which left the rtl check of release
# 1.1 with 439 registers that it could pair only by simulation.
yosys proc
memory_collect
memory_map

# The sequencer holds two equal copies of its pair states, written from one next state, so that each copy sits
# beside its own loads. opt_merge merges equal flops unless both carry keep, so both copies are marked.
yosys setattr -set keep 1 w:*pair_state %ci1:+\$dff\[Q\] t:\$dff %i
