# Cells that ECO 1 removes or moves and flops that it adds, written by flow/eco_frozen.py
