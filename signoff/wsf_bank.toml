include = ["signoff/wsf_bank.limits.toml", "signoff/wsf_bank.common.toml"]
design = "designs/wsf_bank.json"

[[mode]]
name = "func"
sdc = ["constraints/wsf_bank_func.sdc"]
vars = { WSF_GRADE = "1100" }   # the speed grade whose numbers the SDC reads (constraints/grades.tcl)

[[mode]]
name = "shift"
sdc = ["constraints/wsf_bank_shift.sdc"]
vars = { WSF_GRADE = "1100" }

[files]
synth = "build/wsf_bank/synth.v"
odb = "build/wsf_bank/eco.odb"
gds = "build/wsf_bank/final.gds"
