# FCE modes of releases 1.1 and 1.2, with the constraints' own figures (core_clk at 8.333 ns)
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
