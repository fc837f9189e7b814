# Implementation flow

ifeq ($(FLOW_BLOCK),)
$(error flow: set FLOW_BLOCK to the block's folder under flow/)
endif
FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 8
FLOW_RTL ?=
export FLOW_BLOCK FLOW_BUILD FLOW_THREADS FLOW_RTL
export TMPDIR = /tmp

B := $(FLOW_BUILD)
OPENROAD := openroad -threads $(FLOW_THREADS) -no_init -exit
YOSYS := yosys
FLOW_SDC ?= $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/lib/common.tcl flow/lib/settings.tcl flow/lib/layer_rc.tcl $(B)/tech/kit.tcl
RTL_FILES := $(if $(FLOW_RTL),$(FLOW_RTL),$(sort $(wildcard rtl/*.sv)))

# Inputs of each stage, and the groups of block settings that it reads
# A stage reruns only when their content changes.
tech_inputs := flow/lib/tech.tcl
synth_inputs := flow/lib/synth.tcl flow/lib/abc.script flow/lib/settings.tcl $(RTL_FILES) $(B)/tech/kit.tcl
floorplan_inputs := flow/lib/floorplan.tcl flow/lib/scan_swap.tcl flow/lib/floorplan_util.tcl \
	flow/$(FLOW_BLOCK)/floorplan.tcl $(FLOW_COMMON) $(FLOW_SDC) $(B)/1_synth.v
pdn_inputs := flow/lib/pdn.tcl $(FLOW_COMMON) $(B)/2_floorplan.odb
global_place_inputs := flow/lib/global_place.tcl flow/lib/scan_stitch.tcl flow/lib/scan_enable.tcl $(FLOW_COMMON) $(FLOW_SDC) $(B)/3_pdn.odb
place_inputs := flow/lib/place.tcl flow/lib/report_paths.tcl $(FLOW_COMMON) $(FLOW_SDC) $(B)/4_global_place.odb
cts_inputs := flow/lib/cts.tcl flow/lib/clock_util.tcl flow/$(FLOW_BLOCK)/clock.tcl $(FLOW_COMMON) $(FLOW_SDC) \
	$(B)/5_place.odb
cts_repair_inputs := flow/lib/cts_repair.tcl flow/lib/clock_util.tcl flow/lib/report_paths.tcl \
	flow/$(FLOW_BLOCK)/clock.tcl flow/$(FLOW_BLOCK)/eco.tcl $(FLOW_COMMON) $(FLOW_SDC) $(B)/6_0_cts_tree.odb
shift_hold_inputs := flow/lib/shift_hold.tcl flow/lib/clock_util.tcl flow/$(FLOW_BLOCK)/eco.tcl $(FLOW_COMMON) \
	$(FLOW_SDC) $(B)/6_1_cts.odb
global_route_inputs := flow/lib/global_route.tcl flow/lib/clock_util.tcl flow/lib/report_paths.tcl \
	flow/$(FLOW_BLOCK)/eco.tcl $(FLOW_COMMON) $(FLOW_SDC) $(B)/6_cts.odb
detail_route_inputs := flow/lib/detail_route.tcl $(FLOW_COMMON) $(B)/7_global_route.odb
eco_inputs := flow/lib/eco.tcl flow/lib/vt_swap.tcl flow/lib/parasitics.tcl flow/lib/extract.tcl flow/lib/clock_util.tcl flow/lib/report_paths.tcl \
	flow/$(FLOW_BLOCK)/clock.tcl flow/$(FLOW_BLOCK)/eco.tcl \
	$(FLOW_COMMON) $(FLOW_SDC) $(B)/8_detail_route.odb
restore_inputs := flow/lib/wire_restore.tcl flow/lib/extract.tcl $(FLOW_COMMON) $(B)/8_1_eco.odb \
	$(B)/reports/8_1_eco_drc.rpt $(B)/8_detail_route.odb
eco_shift_inputs := $(filter-out $(B)/%,$(eco_inputs)) $(B)/8_1_restore.odb
mode_swap_inputs := flow/lib/mode_swap.tcl flow/lib/vt_swap.tcl flow/lib/parasitics.tcl flow/$(FLOW_BLOCK)/eco.tcl \
	$(FLOW_COMMON) $(FLOW_SDC) $(B)/8_eco.odb
clock_fix_inputs := flow/lib/clock_fix.tcl flow/lib/clock_attach.tcl flow/lib/clock_util.tcl flow/lib/vt_swap.tcl \
	flow/lib/parasitics.tcl flow/$(FLOW_BLOCK)/clock.tcl flow/$(FLOW_BLOCK)/eco.tcl $(FLOW_COMMON) $(FLOW_SDC) $(B)/8_3_swap.odb
final_inputs := flow/lib/final.tcl flow/lib/parasitics.tcl flow/lib/report_paths.tcl $(FLOW_COMMON) $(FLOW_SDC) $(B)/8_4_fix.odb
gds_inputs := flow/lib/stream.mk flow/lib/kit_lefs.tcl $(B)/9_final.odb
synth_settings := design synth
floorplan_settings := design floorplan scan power
pdn_settings := design floorplan power
global_place_settings := design place scan
place_settings := design place margin test
cts_settings := design place
cts_repair_settings := design place margin test
shift_hold_settings := design place
global_route_settings := design place margin route test
detail_route_settings := design route
eco_settings := design route test
restore_settings := design
eco_shift_settings := design route test
mode_swap_settings := design test
clock_fix_settings := design route test
final_settings := design
gds_settings := design

# Tool versions and run settings count as inputs too
FLOW_RUN := $(shell openroad -version 2>/dev/null) $(shell yosys -V 2>/dev/null) threads=$(FLOW_THREADS)

.DELETE_ON_ERROR:
.PHONY: flow place cts global-route detail-route eco wire-restore-case flow-clean FORCE

flow: $(B)/9_final.gds
place: $(B)/5_place.odb
cts: $(B)/6_cts.odb
global-route: $(B)/7_global_route.odb
detail-route: $(B)/8_detail_route.odb
eco: $(B)/8_eco.odb

$(B)/hash $(B)/logs:
	@mkdir -p $@

# Hash a stage's inputs, and touch the hash file only when the hash changes
define stage_hash
$(B)/hash/$(1).sha: FORCE $$(filter $(B)/%,$$($(1)_inputs)) | $(B)/hash $(B)/logs
	@{ sha256sum $$($(1)_inputs); tclsh flow/lib/settings.tcl $$($(1)_settings); echo "$$(FLOW_RUN)"; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: $(1) inputs changed"; fi
endef
$(foreach stage,tech synth floorplan pdn global_place place cts cts_repair shift_hold global_route detail_route eco restore eco_shift mode_swap clock_fix final gds,$(eval $(call stage_hash,$(stage))))

# Run one stage, keeping its log with the stage's time and peak memory, and showing the end of it on failure
run_stage = /usr/bin/time -f 'flow: $(2) took %e s, peak memory %M kB' -a -o $(B)/logs/$(2).log env $(1) > $(B)/logs/$(2).log 2>&1 \
	|| { tail -30 $(B)/logs/$(2).log; exit 1; }

# Memory and swap that detailed routing and the routed ECO need, in GB
# Run 6 peaked at 47.5 GB of memory and 10.7 GB of swap in detailed route, and the ECO's route as high.
FLOW_ROUTE_MEMORY ?= 60
FLOW_SWAP_FILE ?= /var/cache/flow.swap
FLOW_SWAP_SIZE ?= 32
# Add the swap file by itself when memory and swap are short and make runs as root (0: stop instead)
FLOW_AUTO_SWAP ?= 1

# Put a swap file of $(1) GB at FLOW_SWAP_FILE in use (as root), making it anew if it is smaller or absent
add_swap = if swapon --show=NAME --noheadings | grep -qx '$(FLOW_SWAP_FILE)'; then \
	    echo "flow: $(FLOW_SWAP_FILE) is already in use"; else \
	mkdir -p $(dir $(FLOW_SWAP_FILE)) && \
	{ [ -f $(FLOW_SWAP_FILE) ] && [ $$(stat -c %s $(FLOW_SWAP_FILE)) -ge $$(( $(1) * 1073741824 )) ] || \
	    dd if=/dev/zero of=$(FLOW_SWAP_FILE) bs=1M count=$$(( $(1) * 1024 )) status=none || \
	    { rm -f $(FLOW_SWAP_FILE); echo "flow: no room for $(1) GB of swap at $(FLOW_SWAP_FILE)"; false; }; } && \
	chmod 600 $(FLOW_SWAP_FILE) && mkswap -q $(FLOW_SWAP_FILE) && swapon $(FLOW_SWAP_FILE) && \
	echo "flow: $$(( $$(stat -c %s $(FLOW_SWAP_FILE)) / 1073741824 )) GB of swap on $(FLOW_SWAP_FILE)"; fi

# Stop before a stage that the machine can't hold
# As root, the stage first adds the swap file of 'make swap' (or a larger one if that is short) and checks again.
free_memory = awk '/^(MemAvailable|SwapFree):/ { sum += $$2 } END { print int(sum / 1048576) }' /proc/meminfo
check_memory = free=$$($(free_memory)); \
	if [ $$free -lt $(FLOW_ROUTE_MEMORY) ] && [ "$(FLOW_AUTO_SWAP)" = 1 ] && [ "$$(id -u)" -eq 0 ]; then \
	    size=$$(( $(FLOW_ROUTE_MEMORY) - $$free + 4 )); [ $$size -ge $(FLOW_SWAP_SIZE) ] || size=$(FLOW_SWAP_SIZE); \
	    echo "flow: $(1) needs about $(FLOW_ROUTE_MEMORY) GB of memory and swap, and $$free GB are free; adding swap"; \
	    { $(call add_swap,$$size); } || true; \
	    free=$$($(free_memory)); fi; \
	if [ $$free -lt $(FLOW_ROUTE_MEMORY) ]; then \
	    echo "flow: $(1) needs about $(FLOW_ROUTE_MEMORY) GB of memory and swap, and $$free GB are free; add swap with 'make swap' (as root) or stop other jobs"; \
	    exit 1; fi; \
	echo "flow: $$free GB of memory and swap free for $(1)"

$(B)/tech/kit.tcl: $(B)/hash/tech.sha
	@echo "flow: technology setup"
	@$(call run_stage,$(OPENROAD) flow/lib/tech.tcl,0_tech)

$(B)/1_synth.v: $(B)/hash/synth.sha
	@echo "flow: synthesis"
	@$(call run_stage,$(YOSYS) -c flow/lib/synth.tcl,1_synth)
	@grep -m1 -E '^ +[0-9]+ .* cells$$' $(B)/reports/1_synth_cells.rpt

$(B)/2_floorplan.odb: $(B)/hash/floorplan.sha
	@echo "flow: floorplan"
	@$(call run_stage,$(OPENROAD) flow/lib/floorplan.tcl,2_floorplan)
	@grep '^floorplan: cells' $(B)/logs/2_floorplan.log

$(B)/3_pdn.odb: $(B)/hash/pdn.sha
	@echo "flow: power grid"
	@$(call run_stage,$(OPENROAD) flow/lib/pdn.tcl,3_pdn)

$(B)/4_global_place.odb: $(B)/hash/global_place.sha
	@echo "flow: global placement"
	@$(call run_stage,$(OPENROAD) flow/lib/global_place.tcl,4_global_place)

$(B)/5_place.odb: $(B)/hash/place.sha
	@echo "flow: detailed placement"
	@$(call run_stage,$(OPENROAD) flow/lib/place.tcl,5_place)
	@grep '^place:' $(B)/logs/5_place.log

$(B)/6_0_cts_tree.odb: $(B)/hash/cts.sha
	@echo "flow: clock tree"
	@$(call run_stage,$(OPENROAD) flow/lib/cts.tcl,6_0_cts_tree)
	@grep '^cts:' $(B)/logs/6_0_cts_tree.log

$(B)/6_1_cts.odb: $(B)/hash/cts_repair.sha
	@echo "flow: clock tree repair"
	@$(call run_stage,$(OPENROAD) flow/lib/cts_repair.tcl,6_1_cts)
	@grep '^cts:' $(B)/logs/6_1_cts.log

$(B)/6_cts.odb: $(B)/hash/shift_hold.sha
	@echo "flow: scan shift hold"
	@$(call run_stage,SHIFT_FROM=6_1_cts SHIFT_TO=6_cts $(OPENROAD) flow/lib/shift_hold.tcl,6_2_shift_hold)
	@grep '^shift:' $(B)/logs/6_2_shift_hold.log

$(B)/7_global_route.odb: $(B)/hash/global_route.sha
	@echo "flow: global route"
	@$(call run_stage,$(OPENROAD) flow/lib/global_route.tcl,7_global_route)
	@grep '^grt:' $(B)/logs/7_global_route.log

$(B)/8_detail_route.odb: $(B)/hash/detail_route.sha
	@echo "flow: detailed route"
	@$(call check_memory,detailed route)
	@$(call run_stage,$(OPENROAD) flow/lib/detail_route.tcl,8_detail_route)
	@grep '^route:' $(B)/logs/8_detail_route.log

# Repair the routed block on extracted wires, in the main mode and then in shift mode for hold
$(B)/8_1_eco.odb: $(B)/hash/eco.sha
	@echo "flow: timing ECO, func"
	@$(call check_memory,the timing ECO)
	@$(call run_stage,EXTRACT_STAGE=8_detail_route $(OPENROAD) flow/lib/extract.tcl,8_0_extract)
	@$(call run_stage,ECO_MODE=func ECO_FROM=8_detail_route ECO_TO=8_1_eco $(OPENROAD) flow/lib/eco.tcl,8_1_eco)
	@grep '^eco:' $(B)/logs/8_1_eco.log

# Put back the clock wires that the func ECO's route left in violation, from the detailed route before it
$(B)/reports/8_1_eco_drc.rpt: $(B)/8_1_eco.odb

$(B)/8_1_restore.odb: $(B)/hash/restore.sha
	@echo "flow: clock wires put back"
	@$(call run_stage,RESTORE_FROM=8_1_eco RESTORE_WIRES=8_detail_route RESTORE_REPORT=$(B)/reports/8_1_eco_drc.rpt \
	    RESTORE_TO=8_1_restore $(OPENROAD) flow/lib/wire_restore.tcl,8_1_restore)
	@$(call run_stage,EXTRACT_STAGE=8_1_restore $(OPENROAD) flow/lib/extract.tcl,8_1_restore_extract)
	@grep '^restore:' $(B)/logs/8_1_restore.log | tail -3

# Show that the stage stops when a copied wire differs from its original (needs the func ECO's database)
wire-restore-case: $(B)/8_1_eco.odb $(B)/8_detail_route.odb
	@mkdir -p build/cases && sed -f tests/cases/wire_restore_point_moved.sed flow/lib/wire_restore.tcl > build/cases/wire_restore_point_moved.tcl
	@cmp -s flow/lib/wire_restore.tcl build/cases/wire_restore_point_moved.tcl && { echo "wire-restore-case: the case changed nothing"; exit 1; } || true
	! env RESTORE_FROM=8_1_eco RESTORE_WIRES=8_detail_route RESTORE_REPORT=$(B)/reports/8_1_eco_drc.rpt \
	    RESTORE_TO=wire_restore_case $(OPENROAD) build/cases/wire_restore_point_moved.tcl > build/cases/wire_restore_point_moved.log 2>&1
	grep 'differs from the one in' build/cases/wire_restore_point_moved.log
	test ! -f $(B)/wire_restore_case.odb

$(B)/8_eco.odb: $(B)/hash/eco_shift.sha
	@echo "flow: timing ECO, shift"
	@$(call check_memory,the timing ECO)
	@$(call run_stage,ECO_MODE=shift ECO_FROM=8_1_restore ECO_TO=8_eco $(OPENROAD) flow/lib/eco.tcl,8_2_eco)
	@grep '^eco:' $(B)/logs/8_2_eco.log

# Swap cells on the main mode's setup paths that the other modes' ECO slowed, keeping those modes' hold
$(B)/8_3_swap.odb: $(B)/hash/mode_swap.sha
	@echo "flow: setup swaps after the shift ECO"
	@$(call run_stage,SWAP_FROM=8_eco SWAP_TO=8_3_swap $(OPENROAD) flow/lib/mode_swap.tcl,8_3_swap)
	@grep '^swap:' $(B)/logs/8_3_swap.log | tail -3

# Put clock pins that the tree builder dropped back on the core_clk tree, repair hold and reroute
$(B)/8_4_fix.odb: $(B)/hash/clock_fix.sha
	@echo "flow: clock pins on no net put back"
	@$(call check_memory,the clock pin repair)
	@$(call run_stage,FIX_FROM=8_3_swap FIX_SPEF=$(B)/8_eco.spef FIX_ROOT=core_clk FIX_TO=8_4_fix \
	    $(OPENROAD) flow/lib/clock_fix.tcl,8_4_fix)
	@grep '^fix:' $(B)/logs/8_4_fix.log | tail -3

$(B)/9_final.odb: $(B)/hash/final.sha
	@echo "flow: fill and final views"
	@$(call run_stage,$(OPENROAD) flow/lib/final.tcl,9_final)
	@grep '^final:' $(B)/logs/9_final.log

include flow/lib/stream.mk
include flow/lib/views.mk

flow-clean:
	rm -rf $(B)

# Keep the generated cell lists of the library current
CELL_LISTS := dont_use optimize clock hold
.PHONY: cell-lists cell-lists-check cell-lists-check-case

cell-lists: $(B)/tech/kit.tcl
	@mkdir -p flow/lib/cells
	@for list in $(CELL_LISTS); do cp $(B)/tech/$$list.txt flow/lib/cells/$$list.txt; done
	@echo "flow: cell lists copied to flow/lib/cells"

CELL_LISTS_DIR ?= flow/lib/cells

cell-lists-check: $(B)/tech/kit.tcl
	@for list in $(CELL_LISTS); do \
	    cmp -s $(B)/tech/$$list.txt $(CELL_LISTS_DIR)/$$list.txt || { echo "FAIL cell_lists: $(CELL_LISTS_DIR)/$$list.txt differs from what flow/lib/tech.tcl writes; run make cell-lists"; exit 1; }; \
	done; echo "PASS cell_lists: $(CELL_LISTS_DIR) matches the technology setup"

# Show that the check fails on lists where one hold cell is missing
cell-lists-check-case: $(B)/tech/kit.tcl
	@! $(MAKE) -s cell-lists-check CELL_LISTS_DIR=tests/cases/cell_lists_stale

# Show that the memory check stops a stage when memory and swap are short, without adding swap
.PHONY: route-memory-case
route-memory-case: FLOW_ROUTE_MEMORY = 100000
route-memory-case: FLOW_AUTO_SWAP = 0
route-memory-case:
	@if ( $(call check_memory,the memory case) ); then echo "route-memory-case: the check let a stage needing $(FLOW_ROUTE_MEMORY) GB start"; exit 1; fi; \
	    echo "route-memory-case: the check stops a stage that the machine can't hold"

# Add a swap file for detailed routing on a machine with less memory than FLOW_ROUTE_MEMORY
.PHONY: swap
swap:
	@$(call add_swap,$(FLOW_SWAP_SIZE))

# Continuous integration: the flow through global placement, held to its constraints and floorplan
FLOW_MODES := func shift
CHECK_STAGE ?= 4_global_place
.PHONY: ci-flow early floorplan-check floorplan-check-case floorplan-check-chain-case

ci-flow: $(B)/4_global_place.odb
	@for mode in $(FLOW_MODES); do \
	    echo "ci: $$mode constraints and placement"; \
	    FLOW_MODE=$$mode FLOW_STAGE=4_global_place $(OPENROAD) flow/lib/ci_checks.tcl > $(B)/logs/ci_$$mode.log 2>&1; \
	    status=$$?; \
	    grep -E '^(ci|FAIL)' $(B)/logs/ci_$$mode.log; \
	    if grep -E "\[(WARNING|ERROR) STA-[0-9]+\] ([a-z ]+ '[^']*' not found|no valid objects)" $(B)/logs/ci_$$mode.log; then \
	        echo "FAIL $$mode: a constraint matches nothing"; exit 1; fi; \
	    if [ $$status -ne 0 ]; then echo "FAIL $$mode: placement checks (see $(B)/logs/ci_$$mode.log)"; exit 1; fi; \
	done

# Hold the constraints and taps of the placed block to the sign-off limits
early: $(B)/4_global_place.odb
	signoff run signoff/$(FLOW_BLOCK).toml --early $<

# Hold the placed block and the flow's settings to the floorplan and scan targets
floorplan-check: $(B)/$(CHECK_STAGE).odb floorplan-check-case floorplan-check-chain-case
	@CHECK_DESIGN=$(B)/$(CHECK_STAGE).odb CHECK_LEGALIZE=$(if $(filter 4_global_place,$(CHECK_STAGE)),1,0) \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(B)/logs/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|check)' $(B)/logs/check_floorplan.log; exit $$status

# The check must find a chain broken when one flop's scan input is taken off it
floorplan-check-chain-case: $(B)/$(CHECK_STAGE).odb
	@CHECK_DESIGN=$< CHECK_EDIT=tests/cases/floorplan_broken_chain.tcl \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(B)/logs/check_floorplan_chain_case.log 2>&1; \
	    status=$$?; grep -E '^(case|FAIL (chains|coverage))' $(B)/logs/check_floorplan_chain_case.log; \
	    if [ $$status -eq 0 ] || ! grep -q '^FAIL chains' $(B)/logs/check_floorplan_chain_case.log || \
	        ! grep -q '^FAIL coverage' $(B)/logs/check_floorplan_chain_case.log; then \
	        echo "floorplan-check-chain-case: the broken chain was not caught"; exit 1; fi; \
	    echo "floorplan-check-chain-case: the broken chain was caught as expected"

# The check must reject a floorplan with a macro turned by 90 degrees
floorplan-check-case: $(B)/tech/kit.tcl
	@CHECK_DESIGN=tests/cases/floorplan_turned_macro.def $(OPENROAD) scripts/check_floorplan.tcl > $(B)/logs/check_floorplan_case.log 2>&1; \
	    status=$$?; grep -E '^FAIL orientation' $(B)/logs/check_floorplan_case.log; \
	    if [ $$status -eq 0 ] || ! grep -q '^FAIL orientation' $(B)/logs/check_floorplan_case.log; then \
	        echo "floorplan-check-case: the turned macro was not caught"; exit 1; fi; \
	    echo "floorplan-check-case: the turned macro was caught as expected"

# Clock tree picture of a stage after the tree (PICTURE_STAGE)
PICTURE_STAGE ?= 6_cts
.PHONY: clock-picture

clock-picture: $(B)/$(PICTURE_STAGE).odb
	@FLOW_STAGE=$(PICTURE_STAGE) $(OPENROAD) flow/lib/clock_tree_lines.tcl > $(B)/logs/$(PICTURE_STAGE)_clock_picture.log 2>&1
	@klayout -zz -r flow/lib/clock_picture.py -rd lines=$(B)/$(PICTURE_STAGE)_clock.txt -rd picture=$(B)/$(PICTURE_STAGE)_clock.png
	@grep '^clock picture' $(B)/logs/$(PICTURE_STAGE)_clock_picture.log

# Layout picture of the placed block
.PHONY: flow-picture

flow-picture: $(B)/5_place.png

$(B)/5_place.png: $(B)/5_place.odb
	@FLOW_STAGE=5_place $(OPENROAD) flow/lib/export_def.tcl > $(B)/logs/5_place_def.log 2>&1
	@klayout -zz -r flow/lib/picture.py -rd design=$(B)/5_place.def -rd "lefs=$$(cat $(B)/5_place.lefs)" -rd picture=$@
