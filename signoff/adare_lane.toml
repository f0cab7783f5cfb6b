include = "signoff/adare_lane.limits.toml"
design = "designs/adare_lane.json"
