# Supply feed points of the SoC's connection grid (40.0 um), one for each net at
# each point, on the nearest M9 strap. Written by flow/power_sources.tcl
# from the routed grid; run 'make dense-power-sources' after the grid changes.

[power]
sources.VDD = [
    ["M9", 31.780, 34.925],
    ["M9", 31.780, 74.925],
    ["M9", 31.780, 114.925],
    ["M9", 74.980, 34.925],
    ["M9", 74.980, 74.925],
    ["M9", 74.980, 114.925],
    ["M9", 112.780, 34.925],
    ["M9", 112.780, 74.925],
    ["M9", 112.780, 114.925],
    ["M9", 150.580, 34.925],
    ["M9", 150.580, 74.925],
    ["M9", 150.580, 114.925],
    ["M9", 193.780, 34.925],
    ["M9", 193.780, 74.925],
    ["M9", 193.780, 114.925],
]
sources.VSS = [
    ["M9", 34.480, 34.925],
    ["M9", 34.480, 74.925],
    ["M9", 34.480, 114.925],
    ["M9", 72.280, 34.925],
    ["M9", 72.280, 74.925],
    ["M9", 72.280, 114.925],
    ["M9", 110.080, 34.925],
    ["M9", 110.080, 74.925],
    ["M9", 110.080, 114.925],
    ["M9", 153.280, 34.925],
    ["M9", 153.280, 74.925],
    ["M9", 153.280, 114.925],
    ["M9", 191.080, 34.925],
    ["M9", 191.080, 74.925],
    ["M9", 191.080, 114.925],
]
