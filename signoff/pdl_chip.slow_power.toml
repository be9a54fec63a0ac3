# the whole sign-off takes power, drop and current density at the typical corner, where the
# workload draws more current than at the slow one; this run gives the slow corner's power by group
include = "signoff/pdl_chip.toml"
name = "pdl_chip_slow_power"

[power]
corner = "slow_1p08V_125C"
