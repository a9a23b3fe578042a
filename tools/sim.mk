# four-state runs of the bench with Poppy, compiled afresh for every run
TB_SIM_TOOL_COMMAND = poppy sim -f $(TB_BUILD)/files.f --top $(TB_TOP) --timescale 1ns/1ps --threads 1 --seed 1

# four-state reset check; the file list is set by the target
XCHECK_COMMAND = poppy sim -f $(XCHECK_LIST) --top $(XCHECK_TOP) --timescale 1ns/1ps --threads 1 --seed 1

# shift through stitched chains with the kit's cell models, timing off
SCAN_SHIFT_COMMAND = poppy sim -f $(SCAN_LIST) --top $(SCAN_TOP) --timescale 1ns/1ps -nospecify --threads 4 --seed 1
