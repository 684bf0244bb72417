# in the functional workload each slice counts with the power of its own functional run
