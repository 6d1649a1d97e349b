# Flow settings of the 1,600 MHz grade (signoff/anvil_rae_1600.toml), over the
# shared settings of flow/settings.tcl.
