# Goals of the first ECO on release 1.1's layout: twice the estimates that
# the specification derives before the ECO (Engineering change orders,
# Estimate)

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 6800

[[goal]]
figure = "cells_removed"
max = 1900

[[goal]]
figure = "nets_rerouted"
max = 3000
