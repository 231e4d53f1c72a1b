# as c02, with a 4.32 um routing gap through each histogram block: the chosen floorplan
