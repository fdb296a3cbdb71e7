# modes of release 1.1 and its functional ECO
[[mode]]
name = "func"
sdc = ["constraints/ipe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipe_shift.sdc"]
