[files]
synth = "build/synth/bonito_bpu.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
