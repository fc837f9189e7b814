# Project checks beyond sign-off

FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 2
CHECK_OUT ?= $(FLOW_BUILD)/checks
export FLOW_BLOCK FLOW_BUILD FLOW_THREADS CHECK_OUT

CHECK_OPENROAD := openroad -threads $(FLOW_THREADS) -no_init -exit
CHECK_KIT := $(FLOW_BUILD)/tech/kit.tcl
SCAN_STAGE ?= 9_final
CLOCK_STAGE ?= 9_final
VT_STAGE ?= 9_final
RC_STAGE ?= 9_final
MARGIN_STAGES := 5_place 6_cts 7_global_route 9_final

.PHONY: own-checks scan-shift clock-report vt-share rc-fit stage-margins
.PHONY: own-checks-cases scan-shift-case clock-report-case vt-share-case rc-fit-case stage-margins-case

own-checks: scan-shift clock-report vt-share rc-fit stage-margins

own-checks-cases: scan-shift-case clock-report-case vt-share-case rc-fit-case stage-margins-case

# Run one check, keep its log, and show its verdicts
# $(1) name, $(2) environment, $(3) script
run_check = mkdir -p $(CHECK_OUT) && \
	$(2) $(CHECK_OPENROAD) $(3) > $(CHECK_OUT)/$(1).log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)' $(CHECK_OUT)/$(1).log; \
	if [ $$status -ne 0 ]; then echo "$(1): failed, see $(CHECK_OUT)/$(1).log"; exit 1; fi

# Run a check on its bad input, and pass only when it fails with a verdict on the figure
# $(1) name, $(2) environment, $(3) script, $(4) expected verdict pattern
run_case = mkdir -p $(CHECK_OUT) && \
	$(2) $(CHECK_OPENROAD) $(3) > $(CHECK_OUT)/$(1).log 2>&1; \
	status=$$?; grep -E '^FAIL' $(CHECK_OUT)/$(1).log; \
	if [ $$status -eq 0 ] || ! grep -qE '$(4)' $(CHECK_OUT)/$(1).log; then \
	    echo "$(1): the bad input was not caught, see $(CHECK_OUT)/$(1).log"; exit 1; fi; \
	echo "$(1): the bad input was caught as expected"

# Scan shift through every chain
scan-shift: $(FLOW_BUILD)/$(SCAN_STAGE).odb
	@echo "checks: scan shift on $(SCAN_STAGE)"
	@$(call run_check,scan_shift,CHECK_STAGE=$(SCAN_STAGE),scripts/scan_shift.tcl)

# A chain whose second flop has its scan enable tied low
scan-shift-case: $(CHECK_KIT)
	@$(call run_case,scan_shift_case,CHECK_DESIGN=tests/cases/scan_shift_stuck_enable.v CHECK_OUT=$(CHECK_OUT)/scan_shift_case,scripts/scan_shift.tcl,^FAIL scan_shift chain 5:)

# Clock latency and skew at the port registers and memories
clock-report: $(FLOW_BUILD)/$(CLOCK_STAGE).odb
	@echo "checks: clock latency and skew on $(CLOCK_STAGE)"
	@$(call run_check,clock_report,CHECK_STAGE=$(CLOCK_STAGE),scripts/clock_report.tcl)

# A capture register clocked through eight extra buffers
clock-report-case: $(CHECK_KIT)
	@$(call run_case,clock_report_case,CHECK_DESIGN=tests/cases/clock_report_late_capture.def CHECK_SDC=tests/cases/clock_report_late_capture.sdc,scripts/clock_report.tcl,^FAIL port_register_spread)

# SLVT share of the standard cells
vt-share: $(FLOW_BUILD)/$(VT_STAGE).odb
	@echo "checks: threshold-voltage share on $(VT_STAGE)"
	@$(call run_check,vt_share,CHECK_STAGE=$(VT_STAGE),scripts/vt_share.tcl)

# Half the logic cells in SLVT
vt-share-case: $(CHECK_KIT)
	@$(call run_case,vt_share_case,CHECK_DESIGN=tests/cases/vt_share_slvt.def,scripts/vt_share.tcl,^FAIL slvt_share)

# Layer resistance and capacitance against OpenRCX on the routed block
rc-fit: $(FLOW_BUILD)/$(RC_STAGE).odb
	@echo "checks: layer RC fit on $(RC_STAGE)"
	@$(call run_check,rc_fit,CHECK_STAGE=$(RC_STAGE),scripts/rc_fit.tcl)

# Write the fitted layer RC into the flow library (CHECK_RC_RUN names the block and run)
.PHONY: rc-fit-write
RC_LAYER_FILE := flow/lib/layer_rc.tcl
rc-fit-write: $(FLOW_BUILD)/$(RC_STAGE).odb
	@echo "checks: layer RC fit on $(RC_STAGE) written to $(RC_LAYER_FILE)"
	@$(call run_check,rc_fit_write,CHECK_STAGE=$(RC_STAGE) CHECK_RC_WRITE=$(RC_LAYER_FILE),scripts/rc_fit.tcl)

# An RC script that sets M3 far too heavy, and one that sets M4 three times too resistive
rc-fit-case: $(FLOW_BUILD)/$(RC_STAGE).odb
	@$(call run_case,rc_fit_case,CHECK_STAGE=$(RC_STAGE) CHECK_RC_SCRIPT=tests/cases/rc_fit_heavy_m3.tcl CHECK_OUT=$(CHECK_OUT)/rc_fit_case,scripts/rc_fit.tcl,^FAIL rc_layer M3:)
	@$(call run_case,rc_fit_resistance_case,CHECK_STAGE=$(RC_STAGE) CHECK_RC_SCRIPT=tests/cases/rc_fit_resistive_m4.tcl CHECK_OUT=$(CHECK_OUT)/rc_fit_resistance_case,scripts/rc_fit.tcl,^FAIL rc_resistance M4:)

# Stage estimates against the extracted routed block
stage-margins: $(foreach stage,$(MARGIN_STAGES),$(FLOW_BUILD)/$(stage).odb)
	@echo "checks: stage margins"
	@$(call run_check,stage_margins,,scripts/stage_margins.tcl)

# A routed block a third slower than every estimate, and one a third faster
stage-margins-case: $(foreach stage,$(MARGIN_STAGES),$(FLOW_BUILD)/$(stage).odb)
	@$(call run_case,stage_margins_case,CHECK_FINAL_SDC=tests/cases/stage_margins_slow_routing.sdc CHECK_OUT=$(CHECK_OUT)/stage_margins_case,scripts/stage_margins.tcl,^FAIL stage_margin)
	@$(call run_case,stage_margins_fast_case,CHECK_FINAL_SDC=tests/cases/stage_margins_fast_routing.sdc CHECK_OUT=$(CHECK_OUT)/stage_margins_fast_case,scripts/stage_margins.tcl,^FAIL stage_margin)

# Static IR drop estimate before routing (not a pass or fail: sign-off's ir check judges)
.PHONY: ir-estimate
IR_STAGE ?= 6_cts
ir-estimate: $(FLOW_BUILD)/$(IR_STAGE).odb
	mkdir -p $(CHECK_OUT) && CHECK_STAGE=$(IR_STAGE) $(CHECK_OPENROAD) scripts/ir_estimate.tcl > $(CHECK_OUT)/ir_estimate.log 2>&1
	grep -E '^(ir_estimate|Worstcase IR drop|Percentage drop)' $(CHECK_OUT)/ir_estimate.log
