# The quad's VDD and VSS bumps, 40 um apart, for sign-off's drop analysis. Written by flow/scripts/finish.tcl
# (build/rae_quad/power_sources.toml) and copied here; make check-bumps compares the two.
[power]
sources.VDD = [["M9", 27.880, 20.000], ["M9", 27.880, 100.000], ["M9", 27.880, 180.000], ["M9", 49.480, 60.000], ["M9", 49.480, 140.000], ["M9", 92.680, 20.000], ["M9", 92.680, 100.000], ["M9", 92.680, 180.000], ["M9", 135.880, 60.000], ["M9", 135.880, 140.000], ["M9", 179.080, 20.000], ["M9", 179.080, 100.000], ["M9", 179.080, 180.000], ["M9", 222.280, 60.000], ["M9", 200.680, 140.000], ["M9", 265.480, 20.000], ["M9", 265.480, 100.000], ["M9", 308.680, 60.000], ["M9", 330.280, 20.000], ["M9", 330.280, 100.000], ["M9", 373.480, 60.000]]
sources.VSS = [["M9", 24.680, 60.000], ["M9", 24.680, 140.000], ["M9", 67.880, 20.000], ["M9", 67.880, 100.000], ["M9", 67.880, 180.000], ["M9", 89.480, 60.000], ["M9", 89.480, 140.000], ["M9", 132.680, 20.000], ["M9", 132.680, 100.000], ["M9", 132.680, 180.000], ["M9", 175.880, 60.000], ["M9", 175.880, 140.000], ["M9", 219.080, 20.000], ["M9", 219.080, 100.000], ["M9", 262.280, 60.000], ["M9", 305.480, 20.000], ["M9", 305.480, 100.000], ["M9", 348.680, 60.000], ["M9", 370.280, 20.000], ["M9", 370.280, 100.000]]
