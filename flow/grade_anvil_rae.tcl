# Flow settings of the 1,422 MHz grade (signoff/anvil_rae.toml): the shared
# settings of flow/settings.tcl, unchanged.
