BUFFER_TB_DIR ?= build/tb/buffer
BUFFER_TB_RTL = rtl/mud_buffer.sv rtl/mud_sram_256x32.sv
BUFFER_TB_KIT_MODEL = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
BUFFER_TB_CONFIGS = 4_1 1_1 2_0

.PHONY: buffer_tb

buffer_tb: $(foreach c,$(BUFFER_TB_CONFIGS),$(BUFFER_TB_DIR)/verilator_$(c).pass $(BUFFER_TB_DIR)/kit_$(c).pass)

# quiet macro model, verilator
$(BUFFER_TB_DIR)/verilator_%.pass: tb/mud_buffer_tb.sv tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv $(BUFFER_TB_RTL)
	@mkdir -p $(BUFFER_TB_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module mud_buffer_tb \
	  -GBANKS=$(word 1,$(subst _, ,$*)) -GREAD_PORT=$(word 2,$(subst _, ,$*)) \
	  -Mdir $(BUFFER_TB_DIR)/obj_$* -o mud_buffer_tb \
	  tb/mud_buffer_tb.sv tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv $(BUFFER_TB_RTL) > $(BUFFER_TB_DIR)/verilator_$*.build.log 2>&1
	$(BUFFER_TB_DIR)/obj_$*/mud_buffer_tb > $(BUFFER_TB_DIR)/verilator_$*.log 2>&1 || true
	@grep -h "BENCH FAIL\|single reads" $(BUFFER_TB_DIR)/verilator_$*.log || true
	@grep -v "^- " $(BUFFER_TB_DIR)/verilator_$*.log | tail -n 1 | grep -qx "BENCH PASS"
	@touch $@

# the kit's own model, whose data follows the falling edge by 3 ns
$(BUFFER_TB_DIR)/kit_%.pass: tb/mud_buffer_tb.sv $(BUFFER_TB_RTL)
	@mkdir -p $(BUFFER_TB_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module mud_buffer_tb \
	  -GBANKS=$(word 1,$(subst _, ,$*)) -GREAD_PORT=$(word 2,$(subst _, ,$*)) \
	  -Mdir $(BUFFER_TB_DIR)/kit_obj_$* -o mud_buffer_tb \
	  tb/mud_buffer_tb.sv $(BUFFER_TB_RTL) $(BUFFER_TB_KIT_MODEL) > $(BUFFER_TB_DIR)/kit_$*.build.log 2>&1
	$(BUFFER_TB_DIR)/kit_obj_$*/mud_buffer_tb > $(BUFFER_TB_DIR)/kit_$*.log 2>&1 || true
	@grep -h "BENCH FAIL\|single reads" $(BUFFER_TB_DIR)/kit_$*.log || true
	@grep -v "^- " $(BUFFER_TB_DIR)/kit_$*.log | tail -n 1 | grep -qx "BENCH PASS"
	@touch $@
