# Search tile settings of the 1.1 GHz grade

# Outline
# The grade keeps release 1.2's outline, so that it drops into the same slot of the top.
set die_size {98.82 65.88}
