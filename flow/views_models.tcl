read_lef $::env(TECH_LEF)
read_lef $::env(LEF)
read_liberty $::env(SLOW_LIB)
read_liberty $::env(FAST_LIB)
