# the banks alone in the first column, both stores in the second: the chosen floorplan
