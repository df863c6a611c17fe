include = "signoff/ifs.limits.toml"
design = "design.json"
