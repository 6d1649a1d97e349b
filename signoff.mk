.PHONY: signoff signoff-run

# The whole sign-off of both grades from empty build folders: each grade's
# layout, views and clock reports, then each grade's sign-off run, then the
# project's own checks on each layout. The layouts are built one after the
# other on the flow's pinned thread count, as in the release runs.
SIGNOFF_FLAGS :=
# Parallel jobs of one sign-off run; the checks' results do not depend on it.
# Two grades run side by side at 7 each stay within 15 cores.
SIGNOFF_JOBS := 8
GRADE_CHECKS := scan-sim xcheck equiv check check-vt check-overflow check-route clocks hold-count hold-classes power-parts macro-timing macro-timing-signoff
SIGNOFF_STEPS := $(GRADES:%=%:all) $(GRADES:%=%:signoff-run) \
  $(foreach grade,$(GRADES),$(GRADE_CHECKS:%=$(grade):%))

signoff:
	rm -rf build/flow build/verify $(addprefix build/,$(filter-out anvil_rae,$(GRADES)))
	@$(call run_steps,$(SIGNOFF_STEPS),build/signoff_steps.txt)

signoff-run:
	signoff run signoff/$(GRADE).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
