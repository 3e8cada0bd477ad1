# Goals of the first ECO on release 1.3's layout: twice the estimates of the
# specification (Engineering change orders, Estimate), derived again on the
# new base. It holds about as many fillers as release 1.1's (119,664 of 11.7
# sites on average, run T35), and the repair touches only the ECO's own
# cones, so each estimate stays as it was.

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
