# The top at the 1,200 MHz speed grade (core_clk 833 ps), built with
# make WSF_GRADE=1200 in build/grade_1200, over the bank of the same grade.
include = ["signoff/wsf_top_1200.limits.toml", "signoff/wsf_top.common.toml"]
design = "designs/wsf_top_1200.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/wsf_top_func.sdc"]
vars = { WSF_GRADE = "1200" }   # the speed grade whose numbers the SDC reads (constraints/grades.tcl)

[[mode]]
name = "shift"
sdc = ["constraints/wsf_top_shift.sdc"]
vars = { WSF_GRADE = "1200" }

[files]
synth = "build/grade_1200/wsf_top/synth.v"
odb = "build/grade_1200/wsf_top/eco.odb"
gds = "build/grade_1200/wsf_top/final.gds"

[[macro]]
name = "wsf_bank"
lef = "build/grade_1200/wsf_bank/views/wsf_bank.lef"
gds = "build/grade_1200/wsf_bank/final.gds"
lib = { slow = "build/grade_1200/wsf_bank/views/wsf_bank_slow.lib", typical = "build/grade_1200/wsf_bank/views/wsf_bank_typical.lib", fast = "build/grade_1200/wsf_bank/views/wsf_bank_fast.lib" }
report = "build/signoff/wsf_bank_1200/report.json"
