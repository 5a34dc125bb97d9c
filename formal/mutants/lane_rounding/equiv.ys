# fft_lane against its mutated copy (fft_lane_gate), register by register

# ICG cell as a black box
read_verilog -sv -lib icg_model.v

# both copies
read_slang -j 1 --ignore-timing --ignore-assertions ../../rtl/clock_gate.sv ../../rtl/fft_lane.sv fft_lane_gate.sv --top fft_lane --top fft_lane_gate
proc
memory
opt_clean

equiv_make fft_lane fft_lane_gate equiv
hierarchy -top equiv
equiv_simple -undef
equiv_status -assert
