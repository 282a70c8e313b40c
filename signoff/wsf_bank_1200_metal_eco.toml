include = ["signoff/wsf_bank_1200.limits.toml", "signoff/wsf_bank.common.toml"]
design = "build/grade_1200/metal_eco/wsf_bank.json"

[[mode]]
name = "func"
sdc = ["constraints/wsf_bank_func.sdc"]
vars = { WSF_GRADE = "1200" }   # the speed grade whose numbers the SDC reads (constraints/grades.tcl)

[[mode]]
name = "shift"
sdc = ["constraints/wsf_bank_shift.sdc"]
vars = { WSF_GRADE = "1200" }

[files]
synth = "build/grade_1200/metal_eco/wsf_bank/synth.v"
odb = "build/grade_1200/metal_eco/wsf_bank/eco.odb"
gds = "build/grade_1200/metal_eco/wsf_bank/final.gds"

# METAL-ONLY CHANGE
# The signal layers are left free, because the router also moves wires next
# to the changed nets and the clock trunks, and the access retry frees the
# nets around a stuck pin. No layer of the bank carries supply wires alone:
# M1 holds the rails and the first via of every signal pin (the dry run's
# three nets failed layer/M1 on their new VIA12), and M2, M5 and M6 carry
# both. The bank's grid is held by base_layers and the grid check.
[frozen]
start = "build/grade_1200/wsf_bank/eco.odb"
keep = ["base_layers", "ports", "pins", "outline", "clock_tree"]
layers = []
reason = "a change on spare cells moves, adds and removes no cell and keeps the supply rails, so only signal wires and their vias may differ from the signed-off bank"
