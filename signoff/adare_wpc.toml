include = "signoff/adare_wpc.limits.toml"
design = "design.json"
