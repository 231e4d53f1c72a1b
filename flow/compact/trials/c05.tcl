# as c02, with a routing gap through each histogram block: the chosen floorplan
