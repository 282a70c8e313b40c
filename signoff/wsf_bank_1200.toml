# The bank partition at the 1,200 MHz speed grade (core_clk 833 ps), built
# with make WSF_GRADE=1200 in build/grade_1200.
include = ["signoff/wsf_bank_1200.limits.toml", "signoff/wsf_bank.common.toml"]
design = "designs/wsf_bank_1200.json"

[[mode]]
name = "func"
sdc = ["constraints/wsf_bank_func.sdc"]
vars = { WSF_GRADE = "1200" }   # the speed grade whose numbers the SDC reads (constraints/grades.tcl)

[[mode]]
name = "shift"
sdc = ["constraints/wsf_bank_shift.sdc"]
vars = { WSF_GRADE = "1200" }

[files]
synth = "build/grade_1200/wsf_bank/synth.v"
odb = "build/grade_1200/wsf_bank/eco.odb"
gds = "build/grade_1200/wsf_bank/final.gds"
