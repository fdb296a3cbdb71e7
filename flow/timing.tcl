read_sdc $::env(SDC_FILE)
source $::env(TECH_RC)

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
