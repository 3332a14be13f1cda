include = "signoff/recanati_tr.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x64"
