include = ["signoff/wsf_top.limits.toml", "signoff/wsf_top.common.toml"]
design = "design.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/wsf_top_func.sdc"]
vars = { WSF_GRADE = "1100" }   # the speed grade whose numbers the SDC reads (constraints/grades.tcl)

[[mode]]
name = "shift"
sdc = ["constraints/wsf_top_shift.sdc"]
vars = { WSF_GRADE = "1100" }

[files]
synth = "build/wsf_top/synth.v"
odb = "build/wsf_top/eco.odb"
gds = "build/wsf_top/final.gds"

[[macro]]
name = "wsf_bank"
lef = "build/wsf_bank/views/wsf_bank.lef"
gds = "build/wsf_bank/final.gds"
lib = { slow = "build/wsf_bank/views/wsf_bank_slow.lib", typical = "build/wsf_bank/views/wsf_bank_typical.lib", fast = "build/wsf_bank/views/wsf_bank_fast.lib" }
report = "build/signoff/wsf_bank/report.json"
