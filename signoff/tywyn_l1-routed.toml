# the routed top before the timing ECO, as CI lays it out
include = "signoff/tywyn_l1.toml"
name = "tywyn_l1-routed"
