# The quad's VDD and VSS bumps, 40 um apart, each a 16 um pad over the M9 straps of its net, for sign-off's drop
# analysis. Written by flow/scripts/finish.tcl (build/rae_quad/power_sources.toml) and copied here; make check-bumps compares the two.
[power]
sources.VDD = [["M9", 25.480, 12.800], ["M9", 25.480, 14.400], ["M9", 25.480, 16.000], ["M9", 25.480, 17.600], ["M9", 25.480, 19.200], ["M9", 25.480, 20.800], ["M9", 25.480, 22.400], ["M9", 25.480, 24.000], ["M9", 25.480, 25.600], ["M9", 25.480, 27.200], ["M9", 19.080, 12.800], ["M9", 19.080, 14.400], ["M9", 19.080, 16.000], ["M9", 19.080, 17.600], ["M9", 19.080, 19.200], ["M9", 19.080, 20.800], ["M9", 19.080, 22.400], ["M9", 19.080, 24.000], ["M9", 19.080, 25.600], ["M9", 19.080, 27.200], ["M9", 25.480, 92.800], ["M9", 25.480, 94.400], ["M9", 25.480, 96.000], ["M9", 25.480, 97.600], ["M9", 25.480, 99.200], ["M9", 25.480, 100.800], ["M9", 25.480, 102.400], ["M9", 25.480, 104.000], ["M9", 25.480, 105.600], ["M9", 25.480, 107.200], ["M9", 19.080, 92.800], ["M9", 19.080, 94.400], ["M9", 19.080, 96.000], ["M9", 19.080, 97.600], ["M9", 19.080, 99.200], ["M9", 19.080, 100.800], ["M9", 19.080, 102.400], ["M9", 19.080, 104.000], ["M9", 19.080, 105.600], ["M9", 19.080, 107.200], ["M9", 25.480, 172.800], ["M9", 25.480, 174.400], ["M9", 25.480, 176.000], ["M9", 25.480, 177.600], ["M9", 25.480, 179.200], ["M9", 25.480, 180.800], ["M9", 25.480, 182.400], ["M9", 25.480, 184.000], ["M9", 25.480, 185.600], ["M9", 25.480, 187.200], ["M9", 19.080, 172.800], ["M9", 19.080, 174.400], ["M9", 19.080, 176.000], ["M9", 19.080, 177.600], ["M9", 19.080, 179.200], ["M9", 19.080, 180.800], ["M9", 19.080, 182.400], ["M9", 19.080, 184.000], ["M9", 19.080, 185.600], ["M9", 19.080, 187.200], ["M9", 63.880, 52.800], ["M9", 63.880, 54.400], ["M9", 63.880, 56.000], ["M9", 63.880, 57.600], ["M9", 63.880, 59.200], ["M9", 63.880, 60.800], ["M9", 63.880, 62.400], ["M9", 63.880, 64.000], ["M9", 63.880, 65.600], ["M9", 63.880, 67.200], ["M9", 57.480, 52.800], ["M9", 57.480, 54.400], ["M9", 57.480, 56.000], ["M9", 57.480, 57.600], ["M9", 57.480, 59.200], ["M9", 57.480, 60.800], ["M9", 57.480, 62.400], ["M9", 57.480, 64.000], ["M9", 57.480, 65.600], ["M9", 57.480, 67.200], ["M9", 63.880, 132.800], ["M9", 63.880, 134.400], ["M9", 63.880, 136.000], ["M9", 63.880, 137.600], ["M9", 63.880, 139.200], ["M9", 63.880, 140.800], ["M9", 63.880, 142.400], ["M9", 63.880, 144.000], ["M9", 63.880, 145.600], ["M9", 63.880, 147.200], ["M9", 57.480, 132.800], ["M9", 57.480, 134.400], ["M9", 57.480, 136.000], ["M9", 57.480, 137.600], ["M9", 57.480, 139.200], ["M9", 57.480, 140.800], ["M9", 57.480, 142.400], ["M9", 57.480, 144.000], ["M9", 57.480, 145.600], ["M9", 57.480, 147.200], ["M9", 102.280, 12.800], ["M9", 102.280, 14.400], ["M9", 102.280, 16.000], ["M9", 102.280, 17.600], ["M9", 102.280, 19.200], ["M9", 102.280, 20.800], ["M9", 102.280, 22.400], ["M9", 102.280, 24.000], ["M9", 102.280, 25.600], ["M9", 102.280, 27.200], ["M9", 95.880, 12.800], ["M9", 95.880, 14.400], ["M9", 95.880, 16.000], ["M9", 95.880, 17.600], ["M9", 95.880, 19.200], ["M9", 95.880, 20.800], ["M9", 95.880, 22.400], ["M9", 95.880, 24.000], ["M9", 95.880, 25.600], ["M9", 95.880, 27.200], ["M9", 102.280, 92.800], ["M9", 102.280, 94.400], ["M9", 102.280, 96.000], ["M9", 102.280, 97.600], ["M9", 102.280, 99.200], ["M9", 102.280, 100.800], ["M9", 102.280, 102.400], ["M9", 102.280, 104.000], ["M9", 102.280, 105.600], ["M9", 102.280, 107.200], ["M9", 95.880, 92.800], ["M9", 95.880, 94.400], ["M9", 95.880, 96.000], ["M9", 95.880, 97.600], ["M9", 95.880, 99.200], ["M9", 95.880, 100.800], ["M9", 95.880, 102.400], ["M9", 95.880, 104.000], ["M9", 95.880, 105.600], ["M9", 95.880, 107.200], ["M9", 102.280, 172.800], ["M9", 102.280, 174.400], ["M9", 102.280, 176.000], ["M9", 102.280, 177.600], ["M9", 102.280, 179.200], ["M9", 102.280, 180.800], ["M9", 102.280, 182.400], ["M9", 102.280, 184.000], ["M9", 102.280, 185.600], ["M9", 102.280, 187.200], ["M9", 95.880, 172.800], ["M9", 95.880, 174.400], ["M9", 95.880, 176.000], ["M9", 95.880, 177.600], ["M9", 95.880, 179.200], ["M9", 95.880, 180.800], ["M9", 95.880, 182.400], ["M9", 95.880, 184.000], ["M9", 95.880, 185.600], ["M9", 95.880, 187.200], ["M9", 147.080, 52.800], ["M9", 147.080, 54.400], ["M9", 147.080, 56.000], ["M9", 147.080, 57.600], ["M9", 147.080, 59.200], ["M9", 147.080, 60.800], ["M9", 147.080, 62.400], ["M9", 147.080, 64.000], ["M9", 147.080, 65.600], ["M9", 147.080, 67.200], ["M9", 140.680, 52.800], ["M9", 140.680, 54.400], ["M9", 140.680, 56.000], ["M9", 140.680, 57.600], ["M9", 140.680, 59.200], ["M9", 140.680, 60.800], ["M9", 140.680, 62.400], ["M9", 140.680, 64.000], ["M9", 140.680, 65.600], ["M9", 140.680, 67.200], ["M9", 134.280, 52.800], ["M9", 134.280, 54.400], ["M9", 134.280, 56.000], ["M9", 134.280, 57.600], ["M9", 134.280, 59.200], ["M9", 134.280, 60.800], ["M9", 134.280, 62.400], ["M9", 134.280, 64.000], ["M9", 134.280, 65.600], ["M9", 134.280, 67.200], ["M9", 147.080, 132.800], ["M9", 147.080, 134.400], ["M9", 147.080, 136.000], ["M9", 147.080, 137.600], ["M9", 147.080, 139.200], ["M9", 147.080, 140.800], ["M9", 147.080, 142.400], ["M9", 147.080, 144.000], ["M9", 147.080, 145.600], ["M9", 147.080, 147.200], ["M9", 140.680, 132.800], ["M9", 140.680, 134.400], ["M9", 140.680, 136.000], ["M9", 140.680, 137.600], ["M9", 140.680, 139.200], ["M9", 140.680, 140.800], ["M9", 140.680, 142.400], ["M9", 140.680, 144.000], ["M9", 140.680, 145.600], ["M9", 140.680, 147.200], ["M9", 134.280, 132.800], ["M9", 134.280, 134.400], ["M9", 134.280, 136.000], ["M9", 134.280, 137.600], ["M9", 134.280, 139.200], ["M9", 134.280, 140.800], ["M9", 134.280, 142.400], ["M9", 134.280, 144.000], ["M9", 134.280, 145.600], ["M9", 134.280, 147.200], ["M9", 185.480, 12.800], ["M9", 185.480, 14.400], ["M9", 185.480, 16.000], ["M9", 185.480, 17.600], ["M9", 185.480, 19.200], ["M9", 185.480, 20.800], ["M9", 185.480, 22.400], ["M9", 185.480, 24.000], ["M9", 185.480, 25.600], ["M9", 185.480, 27.200], ["M9", 179.080, 12.800], ["M9", 179.080, 14.400], ["M9", 179.080, 16.000], ["M9", 179.080, 17.600], ["M9", 179.080, 19.200], ["M9", 179.080, 20.800], ["M9", 179.080, 22.400], ["M9", 179.080, 24.000], ["M9", 179.080, 25.600], ["M9", 179.080, 27.200], ["M9", 185.480, 92.800], ["M9", 185.480, 94.400], ["M9", 185.480, 96.000], ["M9", 185.480, 97.600], ["M9", 185.480, 99.200], ["M9", 185.480, 100.800], ["M9", 185.480, 102.400], ["M9", 185.480, 104.000], ["M9", 185.480, 105.600], ["M9", 185.480, 107.200], ["M9", 179.080, 92.800], ["M9", 179.080, 94.400], ["M9", 179.080, 96.000], ["M9", 179.080, 97.600], ["M9", 179.080, 99.200], ["M9", 179.080, 100.800], ["M9", 179.080, 102.400], ["M9", 179.080, 104.000], ["M9", 179.080, 105.600], ["M9", 179.080, 107.200], ["M9", 185.480, 172.800], ["M9", 185.480, 174.400], ["M9", 185.480, 176.000], ["M9", 185.480, 177.600], ["M9", 185.480, 179.200], ["M9", 185.480, 180.800], ["M9", 185.480, 182.400], ["M9", 185.480, 184.000], ["M9", 185.480, 185.600], ["M9", 185.480, 187.200], ["M9", 179.080, 172.800], ["M9", 179.080, 174.400], ["M9", 179.080, 176.000], ["M9", 179.080, 177.600], ["M9", 179.080, 179.200], ["M9", 179.080, 180.800], ["M9", 179.080, 182.400], ["M9", 179.080, 184.000], ["M9", 179.080, 185.600], ["M9", 179.080, 187.200], ["M9", 223.880, 52.800], ["M9", 223.880, 54.400], ["M9", 223.880, 56.000], ["M9", 223.880, 57.600], ["M9", 223.880, 59.200], ["M9", 223.880, 60.800], ["M9", 223.880, 62.400], ["M9", 223.880, 64.000], ["M9", 223.880, 65.600], ["M9", 223.880, 67.200], ["M9", 217.480, 52.800], ["M9", 217.480, 54.400], ["M9", 217.480, 56.000], ["M9", 217.480, 57.600], ["M9", 217.480, 59.200], ["M9", 217.480, 60.800], ["M9", 217.480, 62.400], ["M9", 217.480, 64.000], ["M9", 217.480, 65.600], ["M9", 217.480, 67.200], ["M9", 262.280, 12.800], ["M9", 262.280, 14.400], ["M9", 262.280, 16.000], ["M9", 262.280, 17.600], ["M9", 262.280, 19.200], ["M9", 262.280, 20.800], ["M9", 262.280, 22.400], ["M9", 262.280, 24.000], ["M9", 262.280, 25.600], ["M9", 262.280, 27.200], ["M9", 255.880, 12.800], ["M9", 255.880, 14.400], ["M9", 255.880, 16.000], ["M9", 255.880, 17.600], ["M9", 255.880, 19.200], ["M9", 255.880, 20.800], ["M9", 255.880, 22.400], ["M9", 255.880, 24.000], ["M9", 255.880, 25.600], ["M9", 255.880, 27.200], ["M9", 262.280, 92.800], ["M9", 262.280, 94.400], ["M9", 262.280, 96.000], ["M9", 262.280, 97.600], ["M9", 262.280, 99.200], ["M9", 262.280, 100.800], ["M9", 255.880, 92.800], ["M9", 255.880, 94.400], ["M9", 255.880, 96.000], ["M9", 255.880, 97.600], ["M9", 255.880, 99.200], ["M9", 255.880, 100.800], ["M9", 307.080, 52.800], ["M9", 307.080, 54.400], ["M9", 307.080, 56.000], ["M9", 307.080, 57.600], ["M9", 307.080, 59.200], ["M9", 307.080, 60.800], ["M9", 307.080, 62.400], ["M9", 307.080, 64.000], ["M9", 307.080, 65.600], ["M9", 307.080, 67.200], ["M9", 300.680, 52.800], ["M9", 300.680, 54.400], ["M9", 300.680, 56.000], ["M9", 300.680, 57.600], ["M9", 300.680, 59.200], ["M9", 300.680, 60.800], ["M9", 300.680, 62.400], ["M9", 300.680, 64.000], ["M9", 300.680, 65.600], ["M9", 300.680, 67.200], ["M9", 294.280, 52.800], ["M9", 294.280, 54.400], ["M9", 294.280, 56.000], ["M9", 294.280, 57.600], ["M9", 294.280, 59.200], ["M9", 294.280, 60.800], ["M9", 294.280, 62.400], ["M9", 294.280, 64.000], ["M9", 294.280, 65.600], ["M9", 294.280, 67.200], ["M9", 345.480, 12.800], ["M9", 345.480, 14.400], ["M9", 345.480, 16.000], ["M9", 345.480, 17.600], ["M9", 345.480, 19.200], ["M9", 345.480, 20.800], ["M9", 345.480, 22.400], ["M9", 345.480, 24.000], ["M9", 345.480, 25.600], ["M9", 345.480, 27.200], ["M9", 339.080, 12.800], ["M9", 339.080, 14.400], ["M9", 339.080, 16.000], ["M9", 339.080, 17.600], ["M9", 339.080, 19.200], ["M9", 339.080, 20.800], ["M9", 339.080, 22.400], ["M9", 339.080, 24.000], ["M9", 339.080, 25.600], ["M9", 339.080, 27.200], ["M9", 345.480, 92.800], ["M9", 345.480, 94.400], ["M9", 345.480, 96.000], ["M9", 345.480, 97.600], ["M9", 345.480, 99.200], ["M9", 345.480, 100.800], ["M9", 339.080, 92.800], ["M9", 339.080, 94.400], ["M9", 339.080, 96.000], ["M9", 339.080, 97.600], ["M9", 339.080, 99.200], ["M9", 339.080, 100.800], ["M9", 383.880, 52.800], ["M9", 383.880, 54.400], ["M9", 383.880, 56.000], ["M9", 383.880, 57.600], ["M9", 383.880, 59.200], ["M9", 383.880, 60.800], ["M9", 383.880, 62.400], ["M9", 383.880, 64.000], ["M9", 383.880, 65.600], ["M9", 383.880, 67.200], ["M9", 377.480, 52.800], ["M9", 377.480, 54.400], ["M9", 377.480, 56.000], ["M9", 377.480, 57.600], ["M9", 377.480, 59.200], ["M9", 377.480, 60.800], ["M9", 377.480, 62.400], ["M9", 377.480, 64.000], ["M9", 377.480, 65.600], ["M9", 377.480, 67.200]]
sources.VSS = [["M9", 22.280, 52.800], ["M9", 22.280, 54.400], ["M9", 22.280, 56.000], ["M9", 22.280, 57.600], ["M9", 22.280, 59.200], ["M9", 22.280, 60.800], ["M9", 22.280, 62.400], ["M9", 22.280, 64.000], ["M9", 22.280, 65.600], ["M9", 22.280, 67.200], ["M9", 15.880, 52.800], ["M9", 15.880, 54.400], ["M9", 15.880, 56.000], ["M9", 15.880, 57.600], ["M9", 15.880, 59.200], ["M9", 15.880, 60.800], ["M9", 15.880, 62.400], ["M9", 15.880, 64.000], ["M9", 15.880, 65.600], ["M9", 15.880, 67.200], ["M9", 22.280, 132.800], ["M9", 22.280, 134.400], ["M9", 22.280, 136.000], ["M9", 22.280, 137.600], ["M9", 22.280, 139.200], ["M9", 22.280, 140.800], ["M9", 22.280, 142.400], ["M9", 22.280, 144.000], ["M9", 22.280, 145.600], ["M9", 22.280, 147.200], ["M9", 15.880, 132.800], ["M9", 15.880, 134.400], ["M9", 15.880, 136.000], ["M9", 15.880, 137.600], ["M9", 15.880, 139.200], ["M9", 15.880, 140.800], ["M9", 15.880, 142.400], ["M9", 15.880, 144.000], ["M9", 15.880, 145.600], ["M9", 15.880, 147.200], ["M9", 67.080, 12.800], ["M9", 67.080, 14.400], ["M9", 67.080, 16.000], ["M9", 67.080, 17.600], ["M9", 67.080, 19.200], ["M9", 67.080, 20.800], ["M9", 67.080, 22.400], ["M9", 67.080, 24.000], ["M9", 67.080, 25.600], ["M9", 67.080, 27.200], ["M9", 60.680, 12.800], ["M9", 60.680, 14.400], ["M9", 60.680, 16.000], ["M9", 60.680, 17.600], ["M9", 60.680, 19.200], ["M9", 60.680, 20.800], ["M9", 60.680, 22.400], ["M9", 60.680, 24.000], ["M9", 60.680, 25.600], ["M9", 60.680, 27.200], ["M9", 54.280, 12.800], ["M9", 54.280, 14.400], ["M9", 54.280, 16.000], ["M9", 54.280, 17.600], ["M9", 54.280, 19.200], ["M9", 54.280, 20.800], ["M9", 54.280, 22.400], ["M9", 54.280, 24.000], ["M9", 54.280, 25.600], ["M9", 54.280, 27.200], ["M9", 67.080, 92.800], ["M9", 67.080, 94.400], ["M9", 67.080, 96.000], ["M9", 67.080, 97.600], ["M9", 67.080, 99.200], ["M9", 67.080, 100.800], ["M9", 67.080, 102.400], ["M9", 67.080, 104.000], ["M9", 67.080, 105.600], ["M9", 67.080, 107.200], ["M9", 60.680, 92.800], ["M9", 60.680, 94.400], ["M9", 60.680, 96.000], ["M9", 60.680, 97.600], ["M9", 60.680, 99.200], ["M9", 60.680, 100.800], ["M9", 60.680, 102.400], ["M9", 60.680, 104.000], ["M9", 60.680, 105.600], ["M9", 60.680, 107.200], ["M9", 54.280, 92.800], ["M9", 54.280, 94.400], ["M9", 54.280, 96.000], ["M9", 54.280, 97.600], ["M9", 54.280, 99.200], ["M9", 54.280, 100.800], ["M9", 54.280, 102.400], ["M9", 54.280, 104.000], ["M9", 54.280, 105.600], ["M9", 54.280, 107.200], ["M9", 67.080, 172.800], ["M9", 67.080, 174.400], ["M9", 67.080, 176.000], ["M9", 67.080, 177.600], ["M9", 67.080, 179.200], ["M9", 67.080, 180.800], ["M9", 67.080, 182.400], ["M9", 67.080, 184.000], ["M9", 67.080, 185.600], ["M9", 67.080, 187.200], ["M9", 60.680, 172.800], ["M9", 60.680, 174.400], ["M9", 60.680, 176.000], ["M9", 60.680, 177.600], ["M9", 60.680, 179.200], ["M9", 60.680, 180.800], ["M9", 60.680, 182.400], ["M9", 60.680, 184.000], ["M9", 60.680, 185.600], ["M9", 60.680, 187.200], ["M9", 54.280, 172.800], ["M9", 54.280, 174.400], ["M9", 54.280, 176.000], ["M9", 54.280, 177.600], ["M9", 54.280, 179.200], ["M9", 54.280, 180.800], ["M9", 54.280, 182.400], ["M9", 54.280, 184.000], ["M9", 54.280, 185.600], ["M9", 54.280, 187.200], ["M9", 105.480, 52.800], ["M9", 105.480, 54.400], ["M9", 105.480, 56.000], ["M9", 105.480, 57.600], ["M9", 105.480, 59.200], ["M9", 105.480, 60.800], ["M9", 105.480, 62.400], ["M9", 105.480, 64.000], ["M9", 105.480, 65.600], ["M9", 105.480, 67.200], ["M9", 99.080, 52.800], ["M9", 99.080, 54.400], ["M9", 99.080, 56.000], ["M9", 99.080, 57.600], ["M9", 99.080, 59.200], ["M9", 99.080, 60.800], ["M9", 99.080, 62.400], ["M9", 99.080, 64.000], ["M9", 99.080, 65.600], ["M9", 99.080, 67.200], ["M9", 105.480, 132.800], ["M9", 105.480, 134.400], ["M9", 105.480, 136.000], ["M9", 105.480, 137.600], ["M9", 105.480, 139.200], ["M9", 105.480, 140.800], ["M9", 105.480, 142.400], ["M9", 105.480, 144.000], ["M9", 105.480, 145.600], ["M9", 105.480, 147.200], ["M9", 99.080, 132.800], ["M9", 99.080, 134.400], ["M9", 99.080, 136.000], ["M9", 99.080, 137.600], ["M9", 99.080, 139.200], ["M9", 99.080, 140.800], ["M9", 99.080, 142.400], ["M9", 99.080, 144.000], ["M9", 99.080, 145.600], ["M9", 99.080, 147.200], ["M9", 143.880, 12.800], ["M9", 143.880, 14.400], ["M9", 143.880, 16.000], ["M9", 143.880, 17.600], ["M9", 143.880, 19.200], ["M9", 143.880, 20.800], ["M9", 143.880, 22.400], ["M9", 143.880, 24.000], ["M9", 143.880, 25.600], ["M9", 143.880, 27.200], ["M9", 137.480, 12.800], ["M9", 137.480, 14.400], ["M9", 137.480, 16.000], ["M9", 137.480, 17.600], ["M9", 137.480, 19.200], ["M9", 137.480, 20.800], ["M9", 137.480, 22.400], ["M9", 137.480, 24.000], ["M9", 137.480, 25.600], ["M9", 137.480, 27.200], ["M9", 143.880, 92.800], ["M9", 143.880, 94.400], ["M9", 143.880, 96.000], ["M9", 143.880, 97.600], ["M9", 143.880, 99.200], ["M9", 143.880, 100.800], ["M9", 143.880, 102.400], ["M9", 143.880, 104.000], ["M9", 143.880, 105.600], ["M9", 143.880, 107.200], ["M9", 137.480, 92.800], ["M9", 137.480, 94.400], ["M9", 137.480, 96.000], ["M9", 137.480, 97.600], ["M9", 137.480, 99.200], ["M9", 137.480, 100.800], ["M9", 137.480, 102.400], ["M9", 137.480, 104.000], ["M9", 137.480, 105.600], ["M9", 137.480, 107.200], ["M9", 143.880, 172.800], ["M9", 143.880, 174.400], ["M9", 143.880, 176.000], ["M9", 143.880, 177.600], ["M9", 143.880, 179.200], ["M9", 143.880, 180.800], ["M9", 143.880, 182.400], ["M9", 143.880, 184.000], ["M9", 143.880, 185.600], ["M9", 143.880, 187.200], ["M9", 137.480, 172.800], ["M9", 137.480, 174.400], ["M9", 137.480, 176.000], ["M9", 137.480, 177.600], ["M9", 137.480, 179.200], ["M9", 137.480, 180.800], ["M9", 137.480, 182.400], ["M9", 137.480, 184.000], ["M9", 137.480, 185.600], ["M9", 137.480, 187.200], ["M9", 182.280, 52.800], ["M9", 182.280, 54.400], ["M9", 182.280, 56.000], ["M9", 182.280, 57.600], ["M9", 182.280, 59.200], ["M9", 182.280, 60.800], ["M9", 182.280, 62.400], ["M9", 182.280, 64.000], ["M9", 182.280, 65.600], ["M9", 182.280, 67.200], ["M9", 175.880, 52.800], ["M9", 175.880, 54.400], ["M9", 175.880, 56.000], ["M9", 175.880, 57.600], ["M9", 175.880, 59.200], ["M9", 175.880, 60.800], ["M9", 175.880, 62.400], ["M9", 175.880, 64.000], ["M9", 175.880, 65.600], ["M9", 175.880, 67.200], ["M9", 182.280, 132.800], ["M9", 182.280, 134.400], ["M9", 182.280, 136.000], ["M9", 182.280, 137.600], ["M9", 182.280, 139.200], ["M9", 182.280, 140.800], ["M9", 182.280, 142.400], ["M9", 182.280, 144.000], ["M9", 182.280, 145.600], ["M9", 182.280, 147.200], ["M9", 175.880, 132.800], ["M9", 175.880, 134.400], ["M9", 175.880, 136.000], ["M9", 175.880, 137.600], ["M9", 175.880, 139.200], ["M9", 175.880, 140.800], ["M9", 175.880, 142.400], ["M9", 175.880, 144.000], ["M9", 175.880, 145.600], ["M9", 175.880, 147.200], ["M9", 227.080, 12.800], ["M9", 227.080, 14.400], ["M9", 227.080, 16.000], ["M9", 227.080, 17.600], ["M9", 227.080, 19.200], ["M9", 227.080, 20.800], ["M9", 227.080, 22.400], ["M9", 227.080, 24.000], ["M9", 227.080, 25.600], ["M9", 227.080, 27.200], ["M9", 220.680, 12.800], ["M9", 220.680, 14.400], ["M9", 220.680, 16.000], ["M9", 220.680, 17.600], ["M9", 220.680, 19.200], ["M9", 220.680, 20.800], ["M9", 220.680, 22.400], ["M9", 220.680, 24.000], ["M9", 220.680, 25.600], ["M9", 220.680, 27.200], ["M9", 214.280, 12.800], ["M9", 214.280, 14.400], ["M9", 214.280, 16.000], ["M9", 214.280, 17.600], ["M9", 214.280, 19.200], ["M9", 214.280, 20.800], ["M9", 214.280, 22.400], ["M9", 214.280, 24.000], ["M9", 214.280, 25.600], ["M9", 214.280, 27.200], ["M9", 227.080, 92.800], ["M9", 227.080, 94.400], ["M9", 227.080, 96.000], ["M9", 227.080, 97.600], ["M9", 227.080, 99.200], ["M9", 227.080, 100.800], ["M9", 220.680, 92.800], ["M9", 220.680, 94.400], ["M9", 220.680, 96.000], ["M9", 220.680, 97.600], ["M9", 220.680, 99.200], ["M9", 220.680, 100.800], ["M9", 214.280, 92.800], ["M9", 214.280, 94.400], ["M9", 214.280, 96.000], ["M9", 214.280, 97.600], ["M9", 214.280, 99.200], ["M9", 214.280, 100.800], ["M9", 214.280, 102.400], ["M9", 214.280, 104.000], ["M9", 214.280, 105.600], ["M9", 214.280, 107.200], ["M9", 214.280, 172.800], ["M9", 214.280, 174.400], ["M9", 214.280, 176.000], ["M9", 214.280, 177.600], ["M9", 214.280, 179.200], ["M9", 214.280, 180.800], ["M9", 214.280, 182.400], ["M9", 214.280, 184.000], ["M9", 214.280, 185.600], ["M9", 214.280, 187.200], ["M9", 265.480, 52.800], ["M9", 265.480, 54.400], ["M9", 265.480, 56.000], ["M9", 265.480, 57.600], ["M9", 265.480, 59.200], ["M9", 265.480, 60.800], ["M9", 265.480, 62.400], ["M9", 265.480, 64.000], ["M9", 265.480, 65.600], ["M9", 265.480, 67.200], ["M9", 259.080, 52.800], ["M9", 259.080, 54.400], ["M9", 259.080, 56.000], ["M9", 259.080, 57.600], ["M9", 259.080, 59.200], ["M9", 259.080, 60.800], ["M9", 259.080, 62.400], ["M9", 259.080, 64.000], ["M9", 259.080, 65.600], ["M9", 259.080, 67.200], ["M9", 303.880, 12.800], ["M9", 303.880, 14.400], ["M9", 303.880, 16.000], ["M9", 303.880, 17.600], ["M9", 303.880, 19.200], ["M9", 303.880, 20.800], ["M9", 303.880, 22.400], ["M9", 303.880, 24.000], ["M9", 303.880, 25.600], ["M9", 303.880, 27.200], ["M9", 297.480, 12.800], ["M9", 297.480, 14.400], ["M9", 297.480, 16.000], ["M9", 297.480, 17.600], ["M9", 297.480, 19.200], ["M9", 297.480, 20.800], ["M9", 297.480, 22.400], ["M9", 297.480, 24.000], ["M9", 297.480, 25.600], ["M9", 297.480, 27.200], ["M9", 303.880, 92.800], ["M9", 303.880, 94.400], ["M9", 303.880, 96.000], ["M9", 303.880, 97.600], ["M9", 303.880, 99.200], ["M9", 303.880, 100.800], ["M9", 297.480, 92.800], ["M9", 297.480, 94.400], ["M9", 297.480, 96.000], ["M9", 297.480, 97.600], ["M9", 297.480, 99.200], ["M9", 297.480, 100.800], ["M9", 342.280, 52.800], ["M9", 342.280, 54.400], ["M9", 342.280, 56.000], ["M9", 342.280, 57.600], ["M9", 342.280, 59.200], ["M9", 342.280, 60.800], ["M9", 342.280, 62.400], ["M9", 342.280, 64.000], ["M9", 342.280, 65.600], ["M9", 342.280, 67.200], ["M9", 335.880, 52.800], ["M9", 335.880, 54.400], ["M9", 335.880, 56.000], ["M9", 335.880, 57.600], ["M9", 335.880, 59.200], ["M9", 335.880, 60.800], ["M9", 335.880, 62.400], ["M9", 335.880, 64.000], ["M9", 335.880, 65.600], ["M9", 335.880, 67.200], ["M9", 387.080, 12.800], ["M9", 387.080, 14.400], ["M9", 387.080, 16.000], ["M9", 387.080, 17.600], ["M9", 387.080, 19.200], ["M9", 387.080, 20.800], ["M9", 387.080, 22.400], ["M9", 387.080, 24.000], ["M9", 387.080, 25.600], ["M9", 387.080, 27.200], ["M9", 380.680, 12.800], ["M9", 380.680, 14.400], ["M9", 380.680, 16.000], ["M9", 380.680, 17.600], ["M9", 380.680, 19.200], ["M9", 380.680, 20.800], ["M9", 380.680, 22.400], ["M9", 380.680, 24.000], ["M9", 380.680, 25.600], ["M9", 380.680, 27.200], ["M9", 374.280, 12.800], ["M9", 374.280, 14.400], ["M9", 374.280, 16.000], ["M9", 374.280, 17.600], ["M9", 374.280, 19.200], ["M9", 374.280, 20.800], ["M9", 374.280, 22.400], ["M9", 374.280, 24.000], ["M9", 374.280, 25.600], ["M9", 374.280, 27.200], ["M9", 387.080, 92.800], ["M9", 387.080, 94.400], ["M9", 387.080, 96.000], ["M9", 387.080, 97.600], ["M9", 387.080, 99.200], ["M9", 387.080, 100.800], ["M9", 380.680, 92.800], ["M9", 380.680, 94.400], ["M9", 380.680, 96.000], ["M9", 380.680, 97.600], ["M9", 380.680, 99.200], ["M9", 380.680, 100.800], ["M9", 374.280, 92.800], ["M9", 374.280, 94.400], ["M9", 374.280, 96.000], ["M9", 374.280, 97.600], ["M9", 374.280, 99.200], ["M9", 374.280, 100.800]]
