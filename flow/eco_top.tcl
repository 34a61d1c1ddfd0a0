# Top ECO settings
# Repair on the first round's estimated wires left 7 ends up to 98 ps short
# once routed, and a second round's route did not close, so the first
# round aims 25 ps further on.
set eco_setup_margin 25
