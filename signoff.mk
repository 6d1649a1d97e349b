.PHONY: signoff signoff-record picture

# the whole sign-off from an empty build folder, then the project's own checks
signoff:
	rm -rf $(BUILD)
	$(MAKE) all
	signoff run signoff/$(DESIGN).toml -j 8
	$(MAKE) scan-sim xcheck equiv check check-vt check-overflow check-route clocks

# the same run, writing its figures to runs/signoff.csv
signoff-record:
	signoff run signoff/$(DESIGN).toml -j 8 --record

# layout picture for the README, generated from the final DEF
picture: $(RESULTS_DIR)/8_final.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PICTURE=doc/layout.png \
	  openroad -exit -no_splash scripts/layout_picture.tcl
