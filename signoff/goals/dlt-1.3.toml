# Goals of release 1.3, the area and power recovery on release 1.1's RTL,
# against release 1.1's 12,294.8 um2 and 167.5 mW at TT (run R11)
[[goal]]
figure = "cell_area_um2"
max = 11400

[[goal]]
figure = "power_mw"
max = 166.0
