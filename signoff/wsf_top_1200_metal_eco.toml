include = ["signoff/wsf_top_1200.limits.toml", "signoff/wsf_top.common.toml"]
design = "build/grade_1200/metal_eco/wsf_top.json"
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
synth = "build/grade_1200/metal_eco/wsf_top/synth.v"
odb = "build/grade_1200/metal_eco/wsf_top/eco.odb"
gds = "build/grade_1200/metal_eco/wsf_top/final.gds"

[[macro]]
name = "wsf_bank"
lef = "build/grade_1200/metal_eco/wsf_bank/views/wsf_bank.lef"
gds = "build/grade_1200/metal_eco/wsf_bank/final.gds"
lib = { slow = "build/grade_1200/metal_eco/wsf_bank/views/wsf_bank_slow.lib", typical = "build/grade_1200/metal_eco/wsf_bank/views/wsf_bank_typical.lib", fast = "build/grade_1200/metal_eco/wsf_bank/views/wsf_bank_fast.lib" }
report = "build/signoff/wsf_bank_1200_metal_eco/report.json"

# METAL-ONLY CHANGE
# As at the bank. M8 and M9 carry only the supply straps, and V7 and V8
# only their vias, since signals stop at M7. M1 holds the first via of every
# signal pin.
[frozen]
start = "build/grade_1200/wsf_top/eco.odb"
keep = ["base_layers", "ports", "pins", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a change on spare cells moves, adds and removes no cell and keeps the supply grid above the signal layers, so only signal wires and their vias may differ from the signed-off top"
