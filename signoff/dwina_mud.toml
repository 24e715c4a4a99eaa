include = "signoff/dwina_mud.limits.toml"
design = "design.json"
patience = 2

[files]
synth = "build/synth/dwina_mud.v"
odb = "build/final/dwina_mud.odb"
gds = "build/final/dwina_mud.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc", "signoff/func_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds = "build/kit/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
lib = { typical = "build/kit/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
model = ["tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*", "*u_macro/din0*", "*u_macro/csb0", "*u_macro/csb1", "*u_macro/web0"]
reason = "the kit's 0.04 ns input slew limit is met by no cell at ss; the flow holds these pins to 0.15 ns through its run-time Liberty copy"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow"

# clock-domain crossings (Dwina-MUD specification, section Clocking)
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_cdc.config_request", "u_regs.u_cdc.config_ack", "u_regs.u_cdc.config_armed", "u_regs.u_cdc.status_request", "u_regs.u_cdc.status_ack", "u_regs.u_cdc.status_armed"]
reason = "request and acknowledge of the configuration and status handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_cdc.held_config", "u_regs.u_cdc.held_status"]
reason = "held register sets, loaded on the other side only after the synchronized request, and stable until the acknowledge returns"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous assertion, released through each domain's two-flop reset synchronizer"
