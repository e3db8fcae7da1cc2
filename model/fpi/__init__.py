# Agadir-FPI reference model
