# Top-level testbench

ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/tb
SIM := $(ROOT)/tests/sim
HERE := $(ROOT)/tests/top
JOBS ?= 2

VERILATOR ?= verilator
VERILATOR_FLAGS := --cc --exe --build --timing --default-language 1364-2005 --no-sched-zero-delay --timescale 1ns/1fs --top-module tb_top \
	-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --build-jobs $(JOBS) \
	-CFLAGS "-O2 -std=c++17" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"

HARNESS := $(addprefix $(HERE)/harness/,kernel.cpp rgmii.cpp bridge.cpp bench.cpp frame_tools.cpp sdram.cpp)
HARNESS_HEADERS := $(wildcard $(HERE)/harness/*.h)
SIM_MODELS := $(wildcard $(SIM)/*.v)

.PHONY: selftest-planted selftest selftest-build tb tb-long tb-build coverage reset-x reset-x-selftest netlist-smoke clean netlist-models clock-loss-planted \
	netlist-tb netlist-tb-build netlist-tb-planted

# Pin models against the loopback device
SELFTEST := $(BUILD)/selftest/selftest
selftest-build: $(SELFTEST)
$(SELFTEST): $(HERE)/tb_top.v $(HERE)/selftest/selftest_top.v $(HERE)/selftest/selftest_tests.cpp $(HARNESS) $(HARNESS_HEADERS) $(SIM_MODELS)
	@mkdir -p $(BUILD)/selftest
	@echo "verilator: selftest build"
	$(VERILATOR) $(VERILATOR_FLAGS) -DTB_DUT=selftest_top -y $(SIM) -Mdir $(BUILD)/selftest/obj -o $(SELFTEST) \
		$(HERE)/tb_top.v $(HERE)/selftest/selftest_top.v $(HARNESS) $(HERE)/selftest/selftest_tests.cpp \
		> $(BUILD)/selftest/build.log 2>&1 || (tail -40 $(BUILD)/selftest/build.log; exit 1)

selftest: $(SELFTEST)
	$(SELFTEST) --group short

clean:
	rm -rf $(BUILD)

# Planted faults in the loopback device must be caught
PLANTED := $(BUILD)/selftest_planted/selftest
$(PLANTED): $(HERE)/tb_top.v $(HERE)/selftest/selftest_top.v $(HERE)/selftest/selftest_tests.cpp $(HARNESS) $(HARNESS_HEADERS) $(SIM_MODELS)
	@mkdir -p $(BUILD)/selftest_planted
	@echo "verilator: selftest build with planted faults"
	$(VERILATOR) $(VERILATOR_FLAGS) -DTB_DUT=selftest_top -DSELFTEST_PLANTED -y $(SIM) -Mdir $(BUILD)/selftest_planted/obj -o $(PLANTED) \
		$(HERE)/tb_top.v $(HERE)/selftest/selftest_top.v $(HARNESS) $(HERE)/selftest/selftest_tests.cpp \
		> $(BUILD)/selftest_planted/build.log 2>&1 || (tail -40 $(BUILD)/selftest_planted/build.log; exit 1)

selftest-planted: $(PLANTED)
	@echo "selftest: planted faults, the loopback test must fail on both"
	@$(PLANTED) selftest_loopback > $(BUILD)/selftest_planted/run.log 2>&1; status=$$?; \
	grep -q "client2: first difference" $(BUILD)/selftest_planted/run.log; data=$$?; \
	grep -q "venue1: .* setup violations" $(BUILD)/selftest_planted/run.log; timing=$$?; \
	echo "exit $$status, data fault caught: $$([ $$data = 0 ] && echo yes || echo no), timing fault caught: $$([ $$timing = 0 ] && echo yes || echo no)"; \
	if [ $$status -ne 0 ] && [ $$data -eq 0 ] && [ $$timing -eq 0 ]; then echo "1 passed, 0 failed"; else echo "0 passed, 1 failed"; exit 1; fi

# Gateway testbench
RTL := $(shell find $(ROOT)/rtl -name '*.v' 2>/dev/null | sort)
REFMODEL := $(filter-out %/test_refmodel.cpp,$(wildcard $(ROOT)/tests/refmodel/*.cpp))
SCENARIOS := $(wildcard $(HERE)/scenarios/*.cpp)
GATEWAY_FLAGS := -DTB_DUT=herringbone_top -DTB_JOURNAL_RING_LOG2=11 $(if $(wildcard $(HERE)/observe.vh),-DTB_OBSERVE +incdir+$(HERE),)
GATEWAY := $(BUILD)/gateway/gateway

$(GATEWAY): $(HERE)/tb_top.v $(HERE)/fifo_watch.v $(RTL) $(SIM_MODELS) $(HARNESS) $(HARNESS_HEADERS) $(HERE)/harness/gateway_bench.cpp $(SCENARIOS) $(wildcard $(HERE)/scenarios/*.h) $(REFMODEL) $(ROOT)/tests/refmodel/refmodel.h
	@mkdir -p $(BUILD)/gateway $(dir $@)
	@test -f $(ROOT)/rtl/top/herringbone_top.v || (echo "testbench: rtl/top/herringbone_top.v is missing, the gateway cannot be built"; exit 1)
	@test -n "$(REFMODEL)" || (echo "testbench: the reference model sources are missing"; exit 1)
	@echo "verilator: gateway build ($(words $(RTL)) RTL files)"
	$(VERILATOR) $(VERILATOR_FLAGS) $(GATEWAY_FLAGS) $(EXTRA_FLAGS) -y $(SIM) -Mdir $(BUILD)/gateway/obj$(OBJ_SUFFIX) -o $@ \
		$(HERE)/tb_top.v $(HERE)/fifo_watch.v $(RTL) $(HARNESS) $(HERE)/harness/gateway_bench.cpp $(SCENARIOS) $(REFMODEL) \
		> $(BUILD)/gateway/build$(OBJ_SUFFIX).log 2>&1 || (tail -40 $(BUILD)/gateway/build$(OBJ_SUFFIX).log; exit 1)

tb-build: $(SELFTEST) $(PLANTED) $(GATEWAY)

# Planted design faults that the clock-loss scenarios must catch, one scenario each
PLANTED_GATEWAY := $(BUILD)/planted/gateway
PLANTS := 1:clock_loss_receive 2:clock_loss_bridge 3:clock_loss_pll_c 4:heartbeat_hold 5:clock_loss_receive
clock-loss-planted:
	@mkdir -p $(BUILD)/planted
	@echo "clock-loss-planted: building the gateway with TB_PLANTED"
	@$(MAKE) -s $(PLANTED_GATEWAY) GATEWAY=$(PLANTED_GATEWAY) EXTRA_FLAGS=-DTB_PLANTED OBJ_SUFFIX=_planted
	@missed=0; for plant in $(PLANTS); do \
		number=$${plant%%:*}; test=$${plant#*:}; log=$(BUILD)/planted/$$test.$$number.log; \
		echo "clock-loss-planted: fault $$number in $$test"; \
		TB_PLANT=$$number TB_CASES=$(ROOT)/tests/cases TB_SPEC=$(ROOT)/doc/specification.rst \
			timeout 600 $(PLANTED_GATEWAY) $$test > $$log 2>&1; \
		if grep -q '^0 passed, 1 failed$$' $$log && grep -q '^  FAIL at' $$log; then \
			echo "  caught: $$(grep -m1 '^  FAIL at' $$log | sed 's/^  //')"; \
		else echo "  not caught, see $$log"; missed=1; fi; \
	done; \
	if [ $$missed -eq 0 ]; then echo "1 passed, 0 failed"; else echo "0 passed, 1 failed"; exit 1; fi

# Short CI set: pin-model self-test, planted faults, gateway scenarios
tb:
	@$(HERE)/run_tb.sh short

tb-long:
	@$(HERE)/run_tb.sh long

# Four-state reset check in Icarus
IVERILOG ?= iverilog
VVP ?= vvp
RESET_X := $(BUILD)/reset_x
YOSYS_SHARE := $(shell yosys-config --datdir 2>/dev/null)

reset-x-selftest:
	@mkdir -p $(RESET_X)
	@echo "reset_x: loopback device, then the same with a planted unknown output"
	@$(IVERILOG) -g2005 -DRESET_X_DUT=selftest_top -o $(RESET_X)/selftest.vvp -y $(SIM) -Y .v \
		$(HERE)/reset_x/reset_x_tb.v $(HERE)/selftest/selftest_top.v 2> $(RESET_X)/selftest_build.log
	@$(VVP) -n $(RESET_X)/selftest.vvp > $(RESET_X)/selftest.log; tail -2 $(RESET_X)/selftest.log | head -1
	@$(IVERILOG) -g2005 -DRESET_X_DUT=selftest_top -DSELFTEST_PLANTED_X -o $(RESET_X)/planted.vvp -y $(SIM) -Y .v \
		$(HERE)/reset_x/reset_x_tb.v $(HERE)/selftest/selftest_top.v 2> $(RESET_X)/planted_build.log
	@$(VVP) -n $(RESET_X)/planted.vvp > $(RESET_X)/planted.log; grep "is x" $(RESET_X)/planted.log | head -1
	@if grep -q '^1 passed, 0 failed$$' $(RESET_X)/selftest.log && grep -q '^0 passed, 1 failed$$' $(RESET_X)/planted.log; \
		then echo "1 passed, 0 failed"; else echo "0 passed, 1 failed"; exit 1; fi

reset-x:
	@mkdir -p $(RESET_X)
	@test -f $(ROOT)/rtl/top/herringbone_top.v || (echo "reset_x: rtl/top/herringbone_top.v is missing"; echo "0 passed, 1 failed"; exit 1)
	@echo "reset_x: compiling the RTL with the primitive models"
	@$(IVERILOG) -g2005 -o $(RESET_X)/rtl.vvp -y $(SIM) -Y .v $(HERE)/reset_x/reset_x_tb.v $(RTL) \
		> $(RESET_X)/rtl_build.log 2>&1 || (tail -20 $(RESET_X)/rtl_build.log; echo "0 passed, 1 failed"; exit 1)
	@echo "reset_x: running"
	@$(VVP) -n $(RESET_X)/rtl.vvp | tee $(RESET_X)/rtl.log | grep -v '^VCD'
	@grep -q '^1 passed, 0 failed$$' $(RESET_X)/rtl.log

# Netlist smoke test: the same check on the synthesized netlist
NETLIST_JSON ?= $(ROOT)/build/synth/herringbone.json
NETLIST := $(RESET_X)/netlist.v
NETLIST_SMOKE_TIMEOUT ?= 3600
netlist-smoke:
	@mkdir -p $(RESET_X)
	@test -f $(NETLIST_JSON) || (echo "netlist-smoke: $(NETLIST_JSON) is missing, run the synthesis first"; echo "0 passed, 1 failed"; exit 1)
	@test -n "$(YOSYS_SHARE)" && test -f $(YOSYS_SHARE)/ecp5/cells_sim.v || (echo "netlist-smoke: yosys ecp5 cells_sim.v not found"; echo "0 passed, 1 failed"; exit 1)
	@echo "netlist-smoke: writing the netlist of $(NETLIST_JSON)"
	@yosys -q -p "read_json $(NETLIST_JSON); chtype -map DP16KD TB_DP16KD; write_verilog -noattr $(NETLIST)" > $(RESET_X)/netlist_write.log 2>&1 \
		|| (tail -20 $(RESET_X)/netlist_write.log; echo "0 passed, 1 failed"; exit 1)
	@echo "netlist-smoke: compiling with $(YOSYS_SHARE)/ecp5/cells_sim.v, time limit $(NETLIST_SMOKE_TIMEOUT) s"
	@rm -f $(RESET_X)/netlist.vvp $(RESET_X)/netlist.log
	@timeout $(NETLIST_SMOKE_TIMEOUT) $(IVERILOG) -g2005 -o $(RESET_X)/netlist.vvp -DNO_INCLUDES -I $(YOSYS_SHARE)/ecp5 -y $(SIM) -y $(SIM)/netlist -Y .v \
		$(HERE)/reset_x/reset_x_tb.v $(NETLIST) $(YOSYS_SHARE)/ecp5/cells_sim.v $(YOSYS_SHARE)/simcells.v > $(RESET_X)/netlist_build.log 2>&1; \
		status=$$?; [ $$status -eq 0 ] || { tail -20 $(RESET_X)/netlist_build.log; \
		[ $$status -eq 124 ] && echo "netlist-smoke: Icarus did not finish compiling in $(NETLIST_SMOKE_TIMEOUT) s"; echo "0 passed, 1 failed"; exit 1; }
	@echo "netlist-smoke: running, time limit $(NETLIST_SMOKE_TIMEOUT) s"
	@timeout $(NETLIST_SMOKE_TIMEOUT) $(VVP) -n $(RESET_X)/netlist.vvp > $(RESET_X)/netlist.log 2>&1; grep -v '^VCD' $(RESET_X)/netlist.log || true
	@grep -q '^1 passed, 0 failed$$' $(RESET_X)/netlist.log || { echo "netlist-smoke: no pass line in $(RESET_X)/netlist.log"; echo "0 passed, 1 failed"; exit 1; }

# Line coverage of the RTL over the short gateway set
COVERAGE := $(BUILD)/coverage
COVERAGE_BINARY := $(COVERAGE)/gateway
coverage:
	@mkdir -p $(COVERAGE)
	@test -f $(ROOT)/rtl/top/herringbone_top.v || (echo "coverage: rtl/top/herringbone_top.v is missing"; exit 1)
	@echo "coverage: building with line coverage"
	@$(MAKE) -s $(COVERAGE_BINARY) GATEWAY=$(COVERAGE_BINARY) EXTRA_FLAGS="--coverage-line" OBJ_SUFFIX=_coverage
	@rm -f $(COVERAGE)/run.*.dat
	@echo "coverage: running the short set"
	@for test in $$($(COVERAGE_BINARY) --group short --list | cut -d' ' -f2); do echo $$test; done | \
		xargs -P $(JOBS) -I{} sh -c "TB_CASES=$(ROOT)/tests/cases TB_SPEC=$(ROOT)/doc/specification.rst $(COVERAGE_BINARY) --coverage $(COVERAGE)/run {} > $(COVERAGE)/{}.log 2>&1; grep -E '^(PASS|FAIL) ' $(COVERAGE)/{}.log" || true
	@verilator_coverage --write-info $(COVERAGE)/merged.info $(COVERAGE)/run.*.dat > $(COVERAGE)/merge.log 2>&1 || (cat $(COVERAGE)/merge.log; exit 1)
	@verilator_coverage --annotate $(COVERAGE)/annotated $(COVERAGE)/run.*.dat > /dev/null 2>&1 || true
	@# A scenario that stops without a result writes no coverage data, so the figure leaves it out and the target fails
	@python3 $(HERE)/coverage_report.py $(COVERAGE)/merged.info $(ROOT)/rtl 90; status=$$?; \
	for test in $$($(COVERAGE_BINARY) --group short --list | cut -d' ' -f2); do \
		if ! grep -qE '^(PASS|FAIL) ' $(COVERAGE)/$$test.log 2>/dev/null; then \
			echo "coverage: $$test gave no result and its lines are not counted, see $(COVERAGE)/$$test.log"; status=1; \
		fi; \
	done; exit $$status

# Block RAM and multiplier models against the RTL they are synthesized from
MODELS := $(BUILD)/models
netlist-models:
	@mkdir -p $(MODELS)
	@echo "netlist-models: synthesizing the check memories"
	@yosys -q -p "read_verilog $(SIM)/netlist/check/memories.v; synth_ecp5 -nowidelut -top memories; rename memories memories_netlist; \
		chtype -map DP16KD TB_DP16KD; write_verilog -noattr $(MODELS)/memories_netlist.v" > $(MODELS)/synth.log 2>&1 \
		|| (tail -20 $(MODELS)/synth.log; echo "0 passed, 1 failed"; exit 1)
	@$(IVERILOG) -g2005 -DNO_INCLUDES -I $(YOSYS_SHARE)/ecp5 -o $(MODELS)/memories.vvp -y $(SIM) -y $(SIM)/netlist -Y .v \
		$(SIM)/netlist/check/memories_tb.v $(SIM)/netlist/check/memories.v $(MODELS)/memories_netlist.v \
		$(YOSYS_SHARE)/ecp5/cells_sim.v $(YOSYS_SHARE)/simcells.v > $(MODELS)/build.log 2>&1 \
		|| (tail -20 $(MODELS)/build.log; echo "0 passed, 1 failed"; exit 1)
	@$(VVP) -n $(MODELS)/memories.vvp | tee $(MODELS)/run.log | grep -v finish
	@grep -q '^1 passed, 0 failed$$' $(MODELS)/run.log

# Whole netlist in the gateway testbench, cell models from the yosys share folder
NETLIST_TB ?= $(BUILD)/netlist_tb
NETLIST_GATEWAY := $(NETLIST_TB)/gateway
NETLIST_JOBS ?= 4
NETLIST_TIMEOUT ?= 5400
NETLIST_SCENARIOS ?= netlist_orders journal_drain registers
NETLIST_CELLS := $(NETLIST_TB)/cells.v $(YOSYS_SHARE)/simcells.v
NETLIST_VERILATOR_FLAGS := $(subst --build-jobs $(JOBS),--build-jobs $(NETLIST_JOBS),$(VERILATOR_FLAGS))

$(NETLIST_TB)/netlist.v: $(NETLIST_JSON)
	@mkdir -p $(NETLIST_TB)
	@test -n "$(YOSYS_SHARE)" && test -f $(YOSYS_SHARE)/ecp5/cells_sim.v || (echo "netlist-tb: yosys ecp5 cells_sim.v not found"; exit 1)
	@echo "netlist-tb: writing the netlist of $(NETLIST_JSON)"
	@yosys -q -p "read_json $(NETLIST_JSON); chtype -map DP16KD TB_DP16KD; write_verilog -noattr $@.part" > $(NETLIST_TB)/netlist_write.log 2>&1 \
		|| (tail -20 $(NETLIST_TB)/netlist_write.log; exit 1)
	@mv $@.part $@

# Read the cell library as SystemVerilog, because it stops on an unknown mode with $error
$(NETLIST_TB)/cells.v:
	@mkdir -p $(NETLIST_TB)
	@printf '// Generated by tests/top/Makefile\n`begin_keywords "1800-2017"\n`include "cells_sim.v"\n`end_keywords\n' > $@

$(NETLIST_GATEWAY): $(NETLIST_TB)/netlist.v $(NETLIST_TB)/cells.v $(HERE)/tb_top.v $(HERE)/fifo_watch.v $(SIM_MODELS) $(wildcard $(SIM)/netlist/*.v) $(HARNESS) $(HARNESS_HEADERS) $(HERE)/harness/gateway_bench.cpp $(SCENARIOS) $(wildcard $(HERE)/scenarios/*.h) $(REFMODEL) $(ROOT)/tests/refmodel/refmodel.h
	@test -n "$(REFMODEL)" || (echo "netlist-tb: the reference model sources are missing"; exit 1)
	@echo "verilator: netlist gateway build, $(NETLIST_JOBS) jobs, log in $(NETLIST_TB)/build.log"
	@start=$$(date +%s); \
	$(VERILATOR) $(NETLIST_VERILATOR_FLAGS) -DTB_DUT=herringbone_top -DNO_INCLUDES +incdir+$(YOSYS_SHARE)/ecp5 -y $(SIM) -y $(SIM)/netlist \
		-Mdir $(NETLIST_TB)/obj -o $@ $(HERE)/tb_top.v $(HERE)/fifo_watch.v $(NETLIST_TB)/netlist.v $(NETLIST_CELLS) \
		$(HARNESS) $(HERE)/harness/gateway_bench.cpp $(SCENARIOS) $(REFMODEL) > $(NETLIST_TB)/build.log 2>&1 \
		|| { tail -40 $(NETLIST_TB)/build.log; exit 1; }; \
	echo "verilator: netlist gateway built in $$(( $$(date +%s) - start )) s"

netlist-tb-build: $(NETLIST_GATEWAY)

netlist-tb:
	@mkdir -p $(NETLIST_TB)
	@test -f $(NETLIST_JSON) || (echo "netlist-tb: $(NETLIST_JSON) is missing, run flow/synth.sh first"; echo "0 passed, 1 failed"; exit 1)
	@$(MAKE) -s $(NETLIST_GATEWAY) || (echo "netlist-tb: the netlist gateway did not build"; echo "0 passed, 1 failed"; exit 1)
	@passed=0; failed=0; for test in $(NETLIST_SCENARIOS); do \
		log=$(NETLIST_TB)/$$test.log; \
		echo "netlist-tb: $$test, time limit $(NETLIST_TIMEOUT) s, log in $$log"; \
		TB_CASES=$(ROOT)/tests/cases TB_SPEC=$(ROOT)/doc/specification.rst \
			timeout $(NETLIST_TIMEOUT) $(NETLIST_GATEWAY) $$test > $$log 2>&1; status=$$?; \
		grep -E '^(PASS|FAIL) ' $$log; \
		if [ $$status -eq 0 ] && grep -q '^1 passed, 0 failed$$' $$log; then passed=$$((passed + 1)); \
		else echo "netlist-tb: $$test failed (exit $$status$$([ $$status -eq 124 ] && echo ', time-out'))"; \
			grep -m5 '^  FAIL at' $$log; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# One LUT of lane 1's neuter decision inverted, which the netlist run must catch
PLANTED_NETLIST := $(BUILD)/netlist_planted
PLANTED_LUT := datapath.lanes?1?.lane.risk.decision_neuter_TRELLIS_FF_Q_DI_LUT4_Z
netlist-tb-planted:
	@mkdir -p $(PLANTED_NETLIST)
	@test -f $(NETLIST_JSON) || (echo "netlist-tb-planted: $(NETLIST_JSON) is missing, run flow/synth.sh first"; echo "0 passed, 1 failed"; exit 1)
	@echo "netlist-tb-planted: inverting the INIT of $(PLANTED_LUT)"
	@python3 -c "import json, sys; cells = json.load(open(sys.argv[1]))['modules']['herringbone_top']['cells']; \
		names = [n for n in cells if n.replace('[', '?').replace(']', '?') == sys.argv[2]]; assert len(names) == 1, names; \
		init = cells[names[0]]['parameters']['INIT']; print(init, ''.join('1' if bit == '0' else '0' for bit in init))" \
		$(NETLIST_JSON) '$(PLANTED_LUT)' > $(PLANTED_NETLIST)/init.txt || (echo "0 passed, 1 failed"; exit 1)
	@echo "netlist-tb-planted: INIT $$(cut -d' ' -f1 $(PLANTED_NETLIST)/init.txt) becomes $$(cut -d' ' -f2 $(PLANTED_NETLIST)/init.txt)"
	@yosys -q -p "read_json $(NETLIST_JSON); select -assert-count 1 herringbone_top/$(PLANTED_LUT); \
		setparam -set INIT 16'b$$(cut -d' ' -f2 $(PLANTED_NETLIST)/init.txt) herringbone_top/$(PLANTED_LUT); write_json $(PLANTED_NETLIST)/herringbone.json" \
		> $(PLANTED_NETLIST)/plant.log 2>&1 || (tail -20 $(PLANTED_NETLIST)/plant.log; echo "0 passed, 1 failed"; exit 1)
	@$(MAKE) -s netlist-tb NETLIST_JSON=$(PLANTED_NETLIST)/herringbone.json NETLIST_TB=$(PLANTED_NETLIST) NETLIST_SCENARIOS=netlist_orders \
		> $(PLANTED_NETLIST)/run.log 2>&1; status=$$?; \
	grep -m3 '^  FAIL at' $(PLANTED_NETLIST)/netlist_orders.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL netlist_orders' $(PLANTED_NETLIST)/netlist_orders.log; then \
		echo "netlist-tb-planted: caught"; echo "1 passed, 0 failed"; \
	else echo "netlist-tb-planted: not caught, see $(PLANTED_NETLIST)/run.log"; echo "0 passed, 1 failed"; exit 1; fi
