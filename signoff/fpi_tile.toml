include = "signoff/fpi_tile.limits.toml"
design = "designs/fpi_tile.json"
