# Top: the partition's timing views against flat timing

# Each mode is timed twice on the routed top: first with the partition's
# Liberty views, as the layout times it, then flat with both levels'
# netlists and wires. The flat session compares and prints the table.
# Both sessions run in the layout's timer: the open timer (sta) gives the
# registers behind a clock gate whose test enable the mode holds at 1 no
# rising clock, so that its flat shift session left 2,336 of a copy's 3,431
# registers untimed, which the views time (run 032).
model_env = $(flat_env) PART_VIEW_SS=$(PART_VIEW_SS) PART_VIEW_FF=$(PART_VIEW_FF) OUT=$(TOP)/reports

$(TOP)/model_%.pass: $(TOP)/final.v $(TOP)/final.spef $(PART_VIEW_SS) $(PART_VIEW_FF) scripts/model_check.tcl
	$(call pnr_step,$(TOP)/logs/model_$*_views.log,scripts/model_check.tcl,$(model_env) SIDE=views MODE=$*)
	$(call pnr_step,$(TOP)/logs/model_$*_flat.log,scripts/model_check.tcl,$(model_env) SIDE=flat MODE=$*)
	@grep -E "^(model check|PASS|FAIL)" $(TOP)/logs/model_$*_flat.log
	@touch $@

.PHONY: tmu-model-check
tmu-model-check: $(TOP)/model_func.pass $(TOP)/model_shift.pass
