# laypnr: anneal the legal placement for wire length, timing and routing room
improve_placement
