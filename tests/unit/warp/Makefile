BUILD := build/unit_warp
RTL := rtl/warp_engine.sv rtl/warp_coordinates.sv rtl/warp_gather.sv \
       rtl/warp_filter.sv rtl/warp_output.sv rtl/warp_coefficients.sv
BENCH := tests/unit/warp/warp_tb.sv
CASES := tests/cases/warp
LOG := $(BUILD)/run.log

.PHONY: test vectors

test: $(BUILD)/obj/warp_tb $(CASES)/cases.hex
	timeout 120 $(BUILD)/obj/warp_tb +vectors=$(CASES) > $(LOG) 2>&1; \
	status=$$?; cat $(LOG); \
	if [ $$status -ne 0 ]; then echo "warp unit bench exited with $$status"; exit 1; fi
	@if grep -v -E '^(warp_tb: case [0-9]+ |warp_tb: [0-9]+ cases passed$$|WARP UNIT PASS$$|- $(BENCH):[0-9]+: Verilog \$$finish$$|- S i m u l a t i o n   R e p o r t: |- Verilator: )' $(LOG); then \
	  echo "unexpected lines in $(LOG)"; exit 1; fi
	@test "$$(grep -c -x 'WARP UNIT PASS' $(LOG))" -eq 1 || { echo "no verdict in $(LOG)"; exit 1; }

$(BUILD)/obj/warp_tb: $(RTL) $(BENCH) tests/unit/warp/Makefile
	mkdir -p $(BUILD)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal --top-module warp_tb \
	  -Mdir $(BUILD)/obj -o warp_tb $(RTL) $(BENCH) > $(BUILD)/build.log 2>&1 \
	  || { cat $(BUILD)/build.log; exit 1; }

vectors:
	python3 tests/unit/warp/make_vectors.py
