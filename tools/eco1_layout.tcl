# Router settings of the ECO stage

# Size every cell on placement wires, where the edit's cones first meet their loads
set eco1_place_repair_options {}
