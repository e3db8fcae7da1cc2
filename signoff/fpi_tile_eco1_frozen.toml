# Cells that ECO 1 removes or moves and flops that it adds, written by flow/eco_frozen.py
# from build/impl/fpi_tile/final/layout.def and build/impl/fpi_tile_eco1/final/layout.def: 0 removed, 0 moved, 0 flops added
[frozen]
