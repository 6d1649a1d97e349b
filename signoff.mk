.PHONY: signoff signoff-run

# the whole sign-off from an empty build folder, then the project's own checks
SIGNOFF_FLAGS :=
SIGNOFF_STEPS := all signoff-run scan-sim xcheck equiv check check-vt check-overflow check-route clocks

signoff:
	rm -rf $(BUILD)
	@$(call run_steps,$(SIGNOFF_STEPS),build/signoff_steps.txt)

signoff-run:
	signoff run signoff/$(GRADE).toml -j 8 $(SIGNOFF_FLAGS)
