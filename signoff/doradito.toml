include = "signoff/doradito.limits.toml"
design = "design.json"

[files]
synth = "build/doradito/1_synth.v"
odb = "build/doradito/final.odb"
gds = "build/doradito/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
