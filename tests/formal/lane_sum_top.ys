read_slang ../../rtl/mud_lane.sv --top mud_lane
proc
opt -full
async2sync
dffunmap

# the compressor's sum row above bit 21, for every operand and every register state
sat -seq 1 -prove real_sum[25:22] 4'b1111 -prove imag_sum[25:22] 4'b1111 -set-def-inputs -verify
