include = "signoff/tywyn_bank.shared.toml"
design = "designs/tywyn_bank.json"
patience = 3

[files]
synth = "build/synth/tywyn_bank/synth.v"
def = "build/flow_bank/final/tywyn_bank.def"
gds = "build/flow_bank/final/tywyn_bank.gds"
