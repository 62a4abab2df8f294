include = "signoff/dqe_top_eco2.limits.toml"
# the patched copy of the RTL and testbench, which make eco-source writes
design = "build/eco/design.json"

# feed points of the drop analysis, the top's, since the ECO leaves its grid
# as it is; make feed-sources writes them into both configurations
[power]
sources.VDD = [
  ["M9", 10.800, 7.720],
  ["M9", 10.800, 9.720],
  ["M9", 10.800, 11.720],
  ["M9", 10.800, 13.720],
  ["M9", 10.800, 15.720],
  ["M9", 10.800, 17.720],
  ["M9", 10.800, 19.720],
  ["M9", 10.800, 21.720],
  ["M9", 19.440, 7.720],
  ["M9", 19.440, 9.720],
  ["M9", 19.440, 11.720],
  ["M9", 19.440, 13.720],
  ["M9", 19.440, 15.720],
  ["M9", 19.440, 17.720],
  ["M9", 19.440, 19.720],
  ["M9", 19.440, 21.720],
  ["M9", 10.800, 50.920],
  ["M9", 10.800, 52.920],
  ["M9", 10.800, 54.920],
  ["M9", 10.800, 56.920],
  ["M9", 10.800, 58.920],
  ["M9", 10.800, 60.920],
  ["M9", 10.800, 62.920],
  ["M9", 10.800, 64.920],
  ["M9", 19.440, 50.920],
  ["M9", 19.440, 52.920],
  ["M9", 19.440, 54.920],
  ["M9", 19.440, 56.920],
  ["M9", 19.440, 58.920],
  ["M9", 19.440, 60.920],
  ["M9", 19.440, 62.920],
  ["M9", 19.440, 64.920],
  ["M9", 10.800, 94.120],
  ["M9", 10.800, 96.120],
  ["M9", 10.800, 98.120],
  ["M9", 10.800, 100.120],
  ["M9", 10.800, 102.120],
  ["M9", 10.800, 104.120],
  ["M9", 10.800, 106.120],
  ["M9", 10.800, 108.120],
  ["M9", 19.440, 94.120],
  ["M9", 19.440, 96.120],
  ["M9", 19.440, 98.120],
  ["M9", 19.440, 100.120],
  ["M9", 19.440, 102.120],
  ["M9", 19.440, 104.120],
  ["M9", 19.440, 106.120],
  ["M9", 19.440, 108.120],
  ["M9", 10.800, 137.320],
  ["M9", 10.800, 139.320],
  ["M9", 10.800, 141.320],
  ["M9", 10.800, 143.320],
  ["M9", 10.800, 145.320],
  ["M9", 10.800, 147.320],
  ["M9", 10.800, 149.320],
  ["M9", 10.800, 151.320],
  ["M9", 19.440, 137.320],
  ["M9", 19.440, 139.320],
  ["M9", 19.440, 141.320],
  ["M9", 19.440, 143.320],
  ["M9", 19.440, 145.320],
  ["M9", 19.440, 147.320],
  ["M9", 19.440, 149.320],
  ["M9", 19.440, 151.320],
  ["M9", 54.000, 7.720],
  ["M9", 54.000, 9.720],
  ["M9", 54.000, 11.720],
  ["M9", 54.000, 13.720],
  ["M9", 54.000, 15.720],
  ["M9", 54.000, 17.720],
  ["M9", 54.000, 19.720],
  ["M9", 54.000, 21.720],
  ["M9", 62.640, 7.720],
  ["M9", 62.640, 9.720],
  ["M9", 62.640, 11.720],
  ["M9", 62.640, 13.720],
  ["M9", 62.640, 15.720],
  ["M9", 62.640, 17.720],
  ["M9", 62.640, 19.720],
  ["M9", 62.640, 21.720],
  ["M9", 54.000, 50.920],
  ["M9", 54.000, 52.920],
  ["M9", 54.000, 54.920],
  ["M9", 54.000, 56.920],
  ["M9", 54.000, 58.920],
  ["M9", 54.000, 60.920],
  ["M9", 54.000, 62.920],
  ["M9", 54.000, 64.920],
  ["M9", 62.640, 50.920],
  ["M9", 62.640, 52.920],
  ["M9", 62.640, 54.920],
  ["M9", 62.640, 56.920],
  ["M9", 62.640, 58.920],
  ["M9", 62.640, 60.920],
  ["M9", 62.640, 62.920],
  ["M9", 62.640, 64.920],
  ["M9", 54.000, 94.120],
  ["M9", 54.000, 96.120],
  ["M9", 54.000, 98.120],
  ["M9", 54.000, 100.120],
  ["M9", 54.000, 102.120],
  ["M9", 54.000, 104.120],
  ["M9", 54.000, 106.120],
  ["M9", 54.000, 108.120],
  ["M9", 62.640, 94.120],
  ["M9", 62.640, 96.120],
  ["M9", 62.640, 98.120],
  ["M9", 62.640, 100.120],
  ["M9", 62.640, 102.120],
  ["M9", 62.640, 104.120],
  ["M9", 62.640, 106.120],
  ["M9", 62.640, 108.120],
  ["M9", 54.000, 137.320],
  ["M9", 54.000, 139.320],
  ["M9", 54.000, 141.320],
  ["M9", 54.000, 143.320],
  ["M9", 54.000, 145.320],
  ["M9", 54.000, 147.320],
  ["M9", 54.000, 149.320],
  ["M9", 54.000, 151.320],
  ["M9", 62.640, 137.320],
  ["M9", 62.640, 139.320],
  ["M9", 62.640, 141.320],
  ["M9", 62.640, 143.320],
  ["M9", 62.640, 145.320],
  ["M9", 62.640, 147.320],
  ["M9", 62.640, 149.320],
  ["M9", 62.640, 151.320],
  ["M9", 97.200, 7.720],
  ["M9", 97.200, 9.720],
  ["M9", 97.200, 11.720],
  ["M9", 97.200, 13.720],
  ["M9", 97.200, 15.720],
  ["M9", 97.200, 17.720],
  ["M9", 97.200, 19.720],
  ["M9", 97.200, 21.720],
  ["M9", 105.840, 7.720],
  ["M9", 105.840, 9.720],
  ["M9", 105.840, 11.720],
  ["M9", 105.840, 13.720],
  ["M9", 105.840, 15.720],
  ["M9", 105.840, 17.720],
  ["M9", 105.840, 19.720],
  ["M9", 105.840, 21.720],
  ["M9", 97.200, 50.920],
  ["M9", 97.200, 52.920],
  ["M9", 97.200, 54.920],
  ["M9", 97.200, 56.920],
  ["M9", 97.200, 58.920],
  ["M9", 97.200, 60.920],
  ["M9", 97.200, 62.920],
  ["M9", 97.200, 64.920],
  ["M9", 105.840, 50.920],
  ["M9", 105.840, 52.920],
  ["M9", 105.840, 54.920],
  ["M9", 105.840, 56.920],
  ["M9", 105.840, 58.920],
  ["M9", 105.840, 60.920],
  ["M9", 105.840, 62.920],
  ["M9", 105.840, 64.920],
  ["M9", 97.200, 94.120],
  ["M9", 97.200, 96.120],
  ["M9", 97.200, 98.120],
  ["M9", 97.200, 100.120],
  ["M9", 97.200, 102.120],
  ["M9", 97.200, 104.120],
  ["M9", 97.200, 106.120],
  ["M9", 97.200, 108.120],
  ["M9", 105.840, 94.120],
  ["M9", 105.840, 96.120],
  ["M9", 105.840, 98.120],
  ["M9", 105.840, 100.120],
  ["M9", 105.840, 102.120],
  ["M9", 105.840, 104.120],
  ["M9", 105.840, 106.120],
  ["M9", 105.840, 108.120],
  ["M9", 97.200, 137.320],
  ["M9", 97.200, 139.320],
  ["M9", 97.200, 141.320],
  ["M9", 97.200, 143.320],
  ["M9", 97.200, 145.320],
  ["M9", 97.200, 147.320],
  ["M9", 97.200, 149.320],
  ["M9", 97.200, 151.320],
  ["M9", 105.840, 137.320],
  ["M9", 105.840, 139.320],
  ["M9", 105.840, 141.320],
  ["M9", 105.840, 143.320],
  ["M9", 105.840, 145.320],
  ["M9", 105.840, 147.320],
  ["M9", 105.840, 149.320],
  ["M9", 105.840, 151.320],
  ["M9", 140.400, 7.720],
  ["M9", 140.400, 9.720],
  ["M9", 140.400, 11.720],
  ["M9", 140.400, 13.720],
  ["M9", 140.400, 15.720],
  ["M9", 140.400, 17.720],
  ["M9", 140.400, 19.720],
  ["M9", 140.400, 21.720],
  ["M9", 149.040, 7.720],
  ["M9", 149.040, 9.720],
  ["M9", 149.040, 11.720],
  ["M9", 149.040, 13.720],
  ["M9", 149.040, 15.720],
  ["M9", 149.040, 17.720],
  ["M9", 149.040, 19.720],
  ["M9", 149.040, 21.720],
  ["M9", 140.400, 50.920],
  ["M9", 140.400, 52.920],
  ["M9", 140.400, 54.920],
  ["M9", 140.400, 56.920],
  ["M9", 140.400, 58.920],
  ["M9", 140.400, 60.920],
  ["M9", 140.400, 62.920],
  ["M9", 140.400, 64.920],
  ["M9", 149.040, 50.920],
  ["M9", 149.040, 52.920],
  ["M9", 149.040, 54.920],
  ["M9", 149.040, 56.920],
  ["M9", 149.040, 58.920],
  ["M9", 149.040, 60.920],
  ["M9", 149.040, 62.920],
  ["M9", 149.040, 64.920],
  ["M9", 140.400, 94.120],
  ["M9", 140.400, 96.120],
  ["M9", 140.400, 98.120],
  ["M9", 140.400, 100.120],
  ["M9", 140.400, 102.120],
  ["M9", 140.400, 104.120],
  ["M9", 140.400, 106.120],
  ["M9", 140.400, 108.120],
  ["M9", 149.040, 94.120],
  ["M9", 149.040, 96.120],
  ["M9", 149.040, 98.120],
  ["M9", 149.040, 100.120],
  ["M9", 149.040, 102.120],
  ["M9", 149.040, 104.120],
  ["M9", 149.040, 106.120],
  ["M9", 149.040, 108.120],
  ["M9", 140.400, 137.320],
  ["M9", 140.400, 139.320],
  ["M9", 140.400, 141.320],
  ["M9", 140.400, 143.320],
  ["M9", 140.400, 145.320],
  ["M9", 140.400, 147.320],
  ["M9", 140.400, 149.320],
  ["M9", 140.400, 151.320],
  ["M9", 149.040, 137.320],
  ["M9", 149.040, 139.320],
  ["M9", 149.040, 141.320],
  ["M9", 149.040, 143.320],
  ["M9", 149.040, 145.320],
  ["M9", 149.040, 147.320],
  ["M9", 149.040, 149.320],
  ["M9", 149.040, 151.320],
  ["M9", 183.600, 7.720],
  ["M9", 183.600, 9.720],
  ["M9", 183.600, 11.720],
  ["M9", 183.600, 13.720],
  ["M9", 183.600, 15.720],
  ["M9", 183.600, 17.720],
  ["M9", 183.600, 19.720],
  ["M9", 183.600, 21.720],
  ["M9", 192.240, 7.720],
  ["M9", 192.240, 9.720],
  ["M9", 192.240, 11.720],
  ["M9", 192.240, 13.720],
  ["M9", 192.240, 15.720],
  ["M9", 192.240, 17.720],
  ["M9", 192.240, 19.720],
  ["M9", 192.240, 21.720],
  ["M9", 183.600, 50.920],
  ["M9", 183.600, 52.920],
  ["M9", 183.600, 54.920],
  ["M9", 183.600, 56.920],
  ["M9", 183.600, 58.920],
  ["M9", 183.600, 60.920],
  ["M9", 183.600, 62.920],
  ["M9", 183.600, 64.920],
  ["M9", 192.240, 50.920],
  ["M9", 192.240, 52.920],
  ["M9", 192.240, 54.920],
  ["M9", 192.240, 56.920],
  ["M9", 192.240, 58.920],
  ["M9", 192.240, 60.920],
  ["M9", 192.240, 62.920],
  ["M9", 192.240, 64.920],
  ["M9", 183.600, 94.120],
  ["M9", 183.600, 96.120],
  ["M9", 183.600, 98.120],
  ["M9", 183.600, 100.120],
  ["M9", 183.600, 102.120],
  ["M9", 183.600, 104.120],
  ["M9", 183.600, 106.120],
  ["M9", 183.600, 108.120],
  ["M9", 192.240, 94.120],
  ["M9", 192.240, 96.120],
  ["M9", 192.240, 98.120],
  ["M9", 192.240, 100.120],
  ["M9", 192.240, 102.120],
  ["M9", 192.240, 104.120],
  ["M9", 192.240, 106.120],
  ["M9", 192.240, 108.120],
  ["M9", 183.600, 137.320],
  ["M9", 183.600, 139.320],
  ["M9", 183.600, 141.320],
  ["M9", 183.600, 143.320],
  ["M9", 183.600, 145.320],
  ["M9", 183.600, 147.320],
  ["M9", 183.600, 149.320],
  ["M9", 183.600, 151.320],
  ["M9", 192.240, 137.320],
  ["M9", 192.240, 139.320],
  ["M9", 192.240, 141.320],
  ["M9", 192.240, 143.320],
  ["M9", 192.240, 145.320],
  ["M9", 192.240, 147.320],
  ["M9", 192.240, 149.320],
  ["M9", 192.240, 151.320],
  ["M9", 226.800, 7.720],
  ["M9", 226.800, 9.720],
  ["M9", 226.800, 11.720],
  ["M9", 226.800, 13.720],
  ["M9", 226.800, 15.720],
  ["M9", 226.800, 17.720],
  ["M9", 226.800, 19.720],
  ["M9", 226.800, 21.720],
  ["M9", 235.440, 7.720],
  ["M9", 235.440, 9.720],
  ["M9", 235.440, 11.720],
  ["M9", 235.440, 13.720],
  ["M9", 235.440, 15.720],
  ["M9", 235.440, 17.720],
  ["M9", 235.440, 19.720],
  ["M9", 235.440, 21.720],
  ["M9", 226.800, 50.920],
  ["M9", 226.800, 52.920],
  ["M9", 226.800, 54.920],
  ["M9", 226.800, 56.920],
  ["M9", 226.800, 58.920],
  ["M9", 226.800, 60.920],
  ["M9", 226.800, 62.920],
  ["M9", 226.800, 64.920],
  ["M9", 235.440, 50.920],
  ["M9", 235.440, 52.920],
  ["M9", 235.440, 54.920],
  ["M9", 235.440, 56.920],
  ["M9", 235.440, 58.920],
  ["M9", 235.440, 60.920],
  ["M9", 235.440, 62.920],
  ["M9", 235.440, 64.920],
  ["M9", 226.800, 94.120],
  ["M9", 226.800, 96.120],
  ["M9", 226.800, 98.120],
  ["M9", 226.800, 100.120],
  ["M9", 226.800, 102.120],
  ["M9", 226.800, 104.120],
  ["M9", 226.800, 106.120],
  ["M9", 226.800, 108.120],
  ["M9", 235.440, 94.120],
  ["M9", 235.440, 96.120],
  ["M9", 235.440, 98.120],
  ["M9", 235.440, 100.120],
  ["M9", 235.440, 102.120],
  ["M9", 235.440, 104.120],
  ["M9", 235.440, 106.120],
  ["M9", 235.440, 108.120],
  ["M9", 226.800, 137.320],
  ["M9", 226.800, 139.320],
  ["M9", 226.800, 141.320],
  ["M9", 226.800, 143.320],
  ["M9", 226.800, 145.320],
  ["M9", 226.800, 147.320],
  ["M9", 226.800, 149.320],
  ["M9", 226.800, 151.320],
  ["M9", 235.440, 137.320],
  ["M9", 235.440, 139.320],
  ["M9", 235.440, 141.320],
  ["M9", 235.440, 143.320],
  ["M9", 235.440, 145.320],
  ["M9", 235.440, 147.320],
  ["M9", 235.440, 149.320],
  ["M9", 235.440, 151.320],
  ["M9", 270.000, 7.720],
  ["M9", 270.000, 9.720],
  ["M9", 270.000, 11.720],
  ["M9", 270.000, 13.720],
  ["M9", 270.000, 15.720],
  ["M9", 270.000, 17.720],
  ["M9", 270.000, 19.720],
  ["M9", 270.000, 21.720],
  ["M9", 278.640, 7.720],
  ["M9", 278.640, 9.720],
  ["M9", 278.640, 11.720],
  ["M9", 278.640, 13.720],
  ["M9", 278.640, 15.720],
  ["M9", 278.640, 17.720],
  ["M9", 278.640, 19.720],
  ["M9", 278.640, 21.720],
  ["M9", 270.000, 50.920],
  ["M9", 270.000, 52.920],
  ["M9", 270.000, 54.920],
  ["M9", 270.000, 56.920],
  ["M9", 270.000, 58.920],
  ["M9", 270.000, 60.920],
  ["M9", 270.000, 62.920],
  ["M9", 270.000, 64.920],
  ["M9", 278.640, 50.920],
  ["M9", 278.640, 52.920],
  ["M9", 278.640, 54.920],
  ["M9", 278.640, 56.920],
  ["M9", 278.640, 58.920],
  ["M9", 278.640, 60.920],
  ["M9", 278.640, 62.920],
  ["M9", 278.640, 64.920],
  ["M9", 270.000, 94.120],
  ["M9", 270.000, 96.120],
  ["M9", 270.000, 98.120],
  ["M9", 270.000, 100.120],
  ["M9", 270.000, 102.120],
  ["M9", 270.000, 104.120],
  ["M9", 270.000, 106.120],
  ["M9", 270.000, 108.120],
  ["M9", 278.640, 94.120],
  ["M9", 278.640, 96.120],
  ["M9", 278.640, 98.120],
  ["M9", 278.640, 100.120],
  ["M9", 278.640, 102.120],
  ["M9", 278.640, 104.120],
  ["M9", 278.640, 106.120],
  ["M9", 278.640, 108.120],
  ["M9", 270.000, 137.320],
  ["M9", 270.000, 139.320],
  ["M9", 270.000, 141.320],
  ["M9", 270.000, 143.320],
  ["M9", 270.000, 145.320],
  ["M9", 270.000, 147.320],
  ["M9", 270.000, 149.320],
  ["M9", 270.000, 151.320],
  ["M9", 278.640, 137.320],
  ["M9", 278.640, 139.320],
  ["M9", 278.640, 141.320],
  ["M9", 278.640, 143.320],
  ["M9", 278.640, 145.320],
  ["M9", 278.640, 147.320],
  ["M9", 278.640, 149.320],
  ["M9", 278.640, 151.320],
  ["M9", 313.200, 7.720],
  ["M9", 313.200, 9.720],
  ["M9", 313.200, 11.720],
  ["M9", 313.200, 13.720],
  ["M9", 313.200, 15.720],
  ["M9", 313.200, 17.720],
  ["M9", 313.200, 19.720],
  ["M9", 313.200, 21.720],
  ["M9", 321.840, 7.720],
  ["M9", 321.840, 9.720],
  ["M9", 321.840, 11.720],
  ["M9", 321.840, 13.720],
  ["M9", 321.840, 15.720],
  ["M9", 321.840, 17.720],
  ["M9", 321.840, 19.720],
  ["M9", 321.840, 21.720],
  ["M9", 313.200, 50.920],
  ["M9", 313.200, 52.920],
  ["M9", 313.200, 54.920],
  ["M9", 313.200, 56.920],
  ["M9", 313.200, 58.920],
  ["M9", 313.200, 60.920],
  ["M9", 313.200, 62.920],
  ["M9", 313.200, 64.920],
  ["M9", 321.840, 50.920],
  ["M9", 321.840, 52.920],
  ["M9", 321.840, 54.920],
  ["M9", 321.840, 56.920],
  ["M9", 321.840, 58.920],
  ["M9", 321.840, 60.920],
  ["M9", 321.840, 62.920],
  ["M9", 321.840, 64.920],
  ["M9", 313.200, 94.120],
  ["M9", 313.200, 96.120],
  ["M9", 313.200, 98.120],
  ["M9", 313.200, 100.120],
  ["M9", 313.200, 102.120],
  ["M9", 313.200, 104.120],
  ["M9", 313.200, 106.120],
  ["M9", 313.200, 108.120],
  ["M9", 321.840, 94.120],
  ["M9", 321.840, 96.120],
  ["M9", 321.840, 98.120],
  ["M9", 321.840, 100.120],
  ["M9", 321.840, 102.120],
  ["M9", 321.840, 104.120],
  ["M9", 321.840, 106.120],
  ["M9", 321.840, 108.120],
  ["M9", 313.200, 137.320],
  ["M9", 313.200, 139.320],
  ["M9", 313.200, 141.320],
  ["M9", 313.200, 143.320],
  ["M9", 313.200, 145.320],
  ["M9", 313.200, 147.320],
  ["M9", 313.200, 149.320],
  ["M9", 313.200, 151.320],
  ["M9", 321.840, 137.320],
  ["M9", 321.840, 139.320],
  ["M9", 321.840, 141.320],
  ["M9", 321.840, 143.320],
  ["M9", 321.840, 145.320],
  ["M9", 321.840, 147.320],
  ["M9", 321.840, 149.320],
  ["M9", 321.840, 151.320],
  ["M9", 356.400, 7.720],
  ["M9", 356.400, 9.720],
  ["M9", 356.400, 11.720],
  ["M9", 356.400, 13.720],
  ["M9", 356.400, 15.720],
  ["M9", 356.400, 17.720],
  ["M9", 356.400, 19.720],
  ["M9", 356.400, 21.720],
  ["M9", 365.040, 7.720],
  ["M9", 365.040, 9.720],
  ["M9", 365.040, 11.720],
  ["M9", 365.040, 13.720],
  ["M9", 365.040, 15.720],
  ["M9", 365.040, 17.720],
  ["M9", 365.040, 19.720],
  ["M9", 365.040, 21.720],
  ["M9", 356.400, 50.920],
  ["M9", 356.400, 52.920],
  ["M9", 356.400, 54.920],
  ["M9", 356.400, 56.920],
  ["M9", 356.400, 58.920],
  ["M9", 356.400, 60.920],
  ["M9", 356.400, 62.920],
  ["M9", 356.400, 64.920],
  ["M9", 365.040, 50.920],
  ["M9", 365.040, 52.920],
  ["M9", 365.040, 54.920],
  ["M9", 365.040, 56.920],
  ["M9", 365.040, 58.920],
  ["M9", 365.040, 60.920],
  ["M9", 365.040, 62.920],
  ["M9", 365.040, 64.920],
  ["M9", 356.400, 94.120],
  ["M9", 356.400, 96.120],
  ["M9", 356.400, 98.120],
  ["M9", 356.400, 100.120],
  ["M9", 356.400, 102.120],
  ["M9", 356.400, 104.120],
  ["M9", 356.400, 106.120],
  ["M9", 356.400, 108.120],
  ["M9", 365.040, 94.120],
  ["M9", 365.040, 96.120],
  ["M9", 365.040, 98.120],
  ["M9", 365.040, 100.120],
  ["M9", 365.040, 102.120],
  ["M9", 365.040, 104.120],
  ["M9", 365.040, 106.120],
  ["M9", 365.040, 108.120],
  ["M9", 356.400, 137.320],
  ["M9", 356.400, 139.320],
  ["M9", 356.400, 141.320],
  ["M9", 356.400, 143.320],
  ["M9", 356.400, 145.320],
  ["M9", 356.400, 147.320],
  ["M9", 356.400, 149.320],
  ["M9", 356.400, 151.320],
  ["M9", 365.040, 137.320],
  ["M9", 365.040, 139.320],
  ["M9", 365.040, 141.320],
  ["M9", 365.040, 143.320],
  ["M9", 365.040, 145.320],
  ["M9", 365.040, 147.320],
  ["M9", 365.040, 149.320],
  ["M9", 365.040, 151.320],
  ["M9", 399.600, 7.720],
  ["M9", 399.600, 9.720],
  ["M9", 399.600, 11.720],
  ["M9", 399.600, 13.720],
  ["M9", 399.600, 15.720],
  ["M9", 399.600, 17.720],
  ["M9", 399.600, 19.720],
  ["M9", 399.600, 21.720],
  ["M9", 408.240, 7.720],
  ["M9", 408.240, 9.720],
  ["M9", 408.240, 11.720],
  ["M9", 408.240, 13.720],
  ["M9", 408.240, 15.720],
  ["M9", 408.240, 17.720],
  ["M9", 408.240, 19.720],
  ["M9", 408.240, 21.720],
  ["M9", 399.600, 50.920],
  ["M9", 399.600, 52.920],
  ["M9", 399.600, 54.920],
  ["M9", 399.600, 56.920],
  ["M9", 399.600, 58.920],
  ["M9", 399.600, 60.920],
  ["M9", 399.600, 62.920],
  ["M9", 399.600, 64.920],
  ["M9", 408.240, 50.920],
  ["M9", 408.240, 52.920],
  ["M9", 408.240, 54.920],
  ["M9", 408.240, 56.920],
  ["M9", 408.240, 58.920],
  ["M9", 408.240, 60.920],
  ["M9", 408.240, 62.920],
  ["M9", 408.240, 64.920],
  ["M9", 399.600, 94.120],
  ["M9", 399.600, 96.120],
  ["M9", 399.600, 98.120],
  ["M9", 399.600, 100.120],
  ["M9", 399.600, 102.120],
  ["M9", 399.600, 104.120],
  ["M9", 399.600, 106.120],
  ["M9", 399.600, 108.120],
  ["M9", 408.240, 94.120],
  ["M9", 408.240, 96.120],
  ["M9", 408.240, 98.120],
  ["M9", 408.240, 100.120],
  ["M9", 408.240, 102.120],
  ["M9", 408.240, 104.120],
  ["M9", 408.240, 106.120],
  ["M9", 408.240, 108.120],
  ["M9", 399.600, 137.320],
  ["M9", 399.600, 139.320],
  ["M9", 399.600, 141.320],
  ["M9", 399.600, 143.320],
  ["M9", 399.600, 145.320],
  ["M9", 399.600, 147.320],
  ["M9", 399.600, 149.320],
  ["M9", 399.600, 151.320],
  ["M9", 408.240, 137.320],
  ["M9", 408.240, 139.320],
  ["M9", 408.240, 141.320],
  ["M9", 408.240, 143.320],
  ["M9", 408.240, 145.320],
  ["M9", 408.240, 147.320],
  ["M9", 408.240, 149.320],
  ["M9", 408.240, 151.320],
  ["M9", 425.520, 7.720],
  ["M9", 425.520, 9.720],
  ["M9", 425.520, 11.720],
  ["M9", 425.520, 13.720],
  ["M9", 425.520, 15.720],
  ["M9", 425.520, 17.720],
  ["M9", 425.520, 19.720],
  ["M9", 425.520, 21.720],
  ["M9", 425.520, 50.920],
  ["M9", 425.520, 52.920],
  ["M9", 425.520, 54.920],
  ["M9", 425.520, 56.920],
  ["M9", 425.520, 58.920],
  ["M9", 425.520, 60.920],
  ["M9", 425.520, 62.920],
  ["M9", 425.520, 64.920],
  ["M9", 425.520, 94.120],
  ["M9", 425.520, 96.120],
  ["M9", 425.520, 98.120],
  ["M9", 425.520, 100.120],
  ["M9", 425.520, 102.120],
  ["M9", 425.520, 104.120],
  ["M9", 425.520, 106.120],
  ["M9", 425.520, 108.120],
  ["M9", 425.520, 137.320],
  ["M9", 425.520, 139.320],
  ["M9", 425.520, 141.320],
  ["M9", 425.520, 143.320],
  ["M9", 425.520, 145.320],
  ["M9", 425.520, 147.320],
  ["M9", 425.520, 149.320],
  ["M9", 425.520, 151.320],
]
sources.VSS = [
  ["M9", 15.120, 29.320],
  ["M9", 15.120, 31.320],
  ["M9", 15.120, 33.320],
  ["M9", 15.120, 35.320],
  ["M9", 15.120, 37.320],
  ["M9", 15.120, 39.320],
  ["M9", 15.120, 41.320],
  ["M9", 15.120, 43.320],
  ["M9", 15.120, 72.520],
  ["M9", 15.120, 74.520],
  ["M9", 15.120, 76.520],
  ["M9", 15.120, 78.520],
  ["M9", 15.120, 80.520],
  ["M9", 15.120, 82.520],
  ["M9", 15.120, 84.520],
  ["M9", 15.120, 86.520],
  ["M9", 15.120, 115.720],
  ["M9", 15.120, 117.720],
  ["M9", 15.120, 119.720],
  ["M9", 15.120, 121.720],
  ["M9", 15.120, 123.720],
  ["M9", 15.120, 125.720],
  ["M9", 15.120, 127.720],
  ["M9", 15.120, 129.720],
  ["M9", 15.120, 158.920],
  ["M9", 15.120, 160.920],
  ["M9", 15.120, 162.920],
  ["M9", 15.120, 164.920],
  ["M9", 15.120, 166.920],
  ["M9", 15.120, 168.920],
  ["M9", 15.120, 170.920],
  ["M9", 15.120, 172.920],
  ["M9", 32.400, 29.320],
  ["M9", 32.400, 31.320],
  ["M9", 32.400, 33.320],
  ["M9", 32.400, 35.320],
  ["M9", 32.400, 37.320],
  ["M9", 32.400, 39.320],
  ["M9", 32.400, 41.320],
  ["M9", 32.400, 43.320],
  ["M9", 41.040, 29.320],
  ["M9", 41.040, 31.320],
  ["M9", 41.040, 33.320],
  ["M9", 41.040, 35.320],
  ["M9", 41.040, 37.320],
  ["M9", 41.040, 39.320],
  ["M9", 41.040, 41.320],
  ["M9", 41.040, 43.320],
  ["M9", 32.400, 72.520],
  ["M9", 32.400, 74.520],
  ["M9", 32.400, 76.520],
  ["M9", 32.400, 78.520],
  ["M9", 32.400, 80.520],
  ["M9", 32.400, 82.520],
  ["M9", 32.400, 84.520],
  ["M9", 32.400, 86.520],
  ["M9", 41.040, 72.520],
  ["M9", 41.040, 74.520],
  ["M9", 41.040, 76.520],
  ["M9", 41.040, 78.520],
  ["M9", 41.040, 80.520],
  ["M9", 41.040, 82.520],
  ["M9", 41.040, 84.520],
  ["M9", 41.040, 86.520],
  ["M9", 32.400, 115.720],
  ["M9", 32.400, 117.720],
  ["M9", 32.400, 119.720],
  ["M9", 32.400, 121.720],
  ["M9", 32.400, 123.720],
  ["M9", 32.400, 125.720],
  ["M9", 32.400, 127.720],
  ["M9", 32.400, 129.720],
  ["M9", 41.040, 115.720],
  ["M9", 41.040, 117.720],
  ["M9", 41.040, 119.720],
  ["M9", 41.040, 121.720],
  ["M9", 41.040, 123.720],
  ["M9", 41.040, 125.720],
  ["M9", 41.040, 127.720],
  ["M9", 41.040, 129.720],
  ["M9", 32.400, 158.920],
  ["M9", 32.400, 160.920],
  ["M9", 32.400, 162.920],
  ["M9", 32.400, 164.920],
  ["M9", 32.400, 166.920],
  ["M9", 32.400, 168.920],
  ["M9", 32.400, 170.920],
  ["M9", 32.400, 172.920],
  ["M9", 41.040, 158.920],
  ["M9", 41.040, 160.920],
  ["M9", 41.040, 162.920],
  ["M9", 41.040, 164.920],
  ["M9", 41.040, 166.920],
  ["M9", 41.040, 168.920],
  ["M9", 41.040, 170.920],
  ["M9", 41.040, 172.920],
  ["M9", 75.600, 29.320],
  ["M9", 75.600, 31.320],
  ["M9", 75.600, 33.320],
  ["M9", 75.600, 35.320],
  ["M9", 75.600, 37.320],
  ["M9", 75.600, 39.320],
  ["M9", 75.600, 41.320],
  ["M9", 75.600, 43.320],
  ["M9", 84.240, 29.320],
  ["M9", 84.240, 31.320],
  ["M9", 84.240, 33.320],
  ["M9", 84.240, 35.320],
  ["M9", 84.240, 37.320],
  ["M9", 84.240, 39.320],
  ["M9", 84.240, 41.320],
  ["M9", 84.240, 43.320],
  ["M9", 75.600, 72.520],
  ["M9", 75.600, 74.520],
  ["M9", 75.600, 76.520],
  ["M9", 75.600, 78.520],
  ["M9", 75.600, 80.520],
  ["M9", 75.600, 82.520],
  ["M9", 75.600, 84.520],
  ["M9", 75.600, 86.520],
  ["M9", 84.240, 72.520],
  ["M9", 84.240, 74.520],
  ["M9", 84.240, 76.520],
  ["M9", 84.240, 78.520],
  ["M9", 84.240, 80.520],
  ["M9", 84.240, 82.520],
  ["M9", 84.240, 84.520],
  ["M9", 84.240, 86.520],
  ["M9", 75.600, 115.720],
  ["M9", 75.600, 117.720],
  ["M9", 75.600, 119.720],
  ["M9", 75.600, 121.720],
  ["M9", 75.600, 123.720],
  ["M9", 75.600, 125.720],
  ["M9", 75.600, 127.720],
  ["M9", 75.600, 129.720],
  ["M9", 84.240, 115.720],
  ["M9", 84.240, 117.720],
  ["M9", 84.240, 119.720],
  ["M9", 84.240, 121.720],
  ["M9", 84.240, 123.720],
  ["M9", 84.240, 125.720],
  ["M9", 84.240, 127.720],
  ["M9", 84.240, 129.720],
  ["M9", 75.600, 158.920],
  ["M9", 75.600, 160.920],
  ["M9", 75.600, 162.920],
  ["M9", 75.600, 164.920],
  ["M9", 75.600, 166.920],
  ["M9", 75.600, 168.920],
  ["M9", 75.600, 170.920],
  ["M9", 75.600, 172.920],
  ["M9", 84.240, 158.920],
  ["M9", 84.240, 160.920],
  ["M9", 84.240, 162.920],
  ["M9", 84.240, 164.920],
  ["M9", 84.240, 166.920],
  ["M9", 84.240, 168.920],
  ["M9", 84.240, 170.920],
  ["M9", 84.240, 172.920],
  ["M9", 118.800, 29.320],
  ["M9", 118.800, 31.320],
  ["M9", 118.800, 33.320],
  ["M9", 118.800, 35.320],
  ["M9", 118.800, 37.320],
  ["M9", 118.800, 39.320],
  ["M9", 118.800, 41.320],
  ["M9", 118.800, 43.320],
  ["M9", 127.440, 29.320],
  ["M9", 127.440, 31.320],
  ["M9", 127.440, 33.320],
  ["M9", 127.440, 35.320],
  ["M9", 127.440, 37.320],
  ["M9", 127.440, 39.320],
  ["M9", 127.440, 41.320],
  ["M9", 127.440, 43.320],
  ["M9", 118.800, 72.520],
  ["M9", 118.800, 74.520],
  ["M9", 118.800, 76.520],
  ["M9", 118.800, 78.520],
  ["M9", 118.800, 80.520],
  ["M9", 118.800, 82.520],
  ["M9", 118.800, 84.520],
  ["M9", 118.800, 86.520],
  ["M9", 127.440, 72.520],
  ["M9", 127.440, 74.520],
  ["M9", 127.440, 76.520],
  ["M9", 127.440, 78.520],
  ["M9", 127.440, 80.520],
  ["M9", 127.440, 82.520],
  ["M9", 127.440, 84.520],
  ["M9", 127.440, 86.520],
  ["M9", 118.800, 115.720],
  ["M9", 118.800, 117.720],
  ["M9", 118.800, 119.720],
  ["M9", 118.800, 121.720],
  ["M9", 118.800, 123.720],
  ["M9", 118.800, 125.720],
  ["M9", 118.800, 127.720],
  ["M9", 118.800, 129.720],
  ["M9", 127.440, 115.720],
  ["M9", 127.440, 117.720],
  ["M9", 127.440, 119.720],
  ["M9", 127.440, 121.720],
  ["M9", 127.440, 123.720],
  ["M9", 127.440, 125.720],
  ["M9", 127.440, 127.720],
  ["M9", 127.440, 129.720],
  ["M9", 118.800, 158.920],
  ["M9", 118.800, 160.920],
  ["M9", 118.800, 162.920],
  ["M9", 118.800, 164.920],
  ["M9", 118.800, 166.920],
  ["M9", 118.800, 168.920],
  ["M9", 118.800, 170.920],
  ["M9", 118.800, 172.920],
  ["M9", 127.440, 158.920],
  ["M9", 127.440, 160.920],
  ["M9", 127.440, 162.920],
  ["M9", 127.440, 164.920],
  ["M9", 127.440, 166.920],
  ["M9", 127.440, 168.920],
  ["M9", 127.440, 170.920],
  ["M9", 127.440, 172.920],
  ["M9", 162.000, 29.320],
  ["M9", 162.000, 31.320],
  ["M9", 162.000, 33.320],
  ["M9", 162.000, 35.320],
  ["M9", 162.000, 37.320],
  ["M9", 162.000, 39.320],
  ["M9", 162.000, 41.320],
  ["M9", 162.000, 43.320],
  ["M9", 170.640, 29.320],
  ["M9", 170.640, 31.320],
  ["M9", 170.640, 33.320],
  ["M9", 170.640, 35.320],
  ["M9", 170.640, 37.320],
  ["M9", 170.640, 39.320],
  ["M9", 170.640, 41.320],
  ["M9", 170.640, 43.320],
  ["M9", 162.000, 72.520],
  ["M9", 162.000, 74.520],
  ["M9", 162.000, 76.520],
  ["M9", 162.000, 78.520],
  ["M9", 162.000, 80.520],
  ["M9", 162.000, 82.520],
  ["M9", 162.000, 84.520],
  ["M9", 162.000, 86.520],
  ["M9", 170.640, 72.520],
  ["M9", 170.640, 74.520],
  ["M9", 170.640, 76.520],
  ["M9", 170.640, 78.520],
  ["M9", 170.640, 80.520],
  ["M9", 170.640, 82.520],
  ["M9", 170.640, 84.520],
  ["M9", 170.640, 86.520],
  ["M9", 162.000, 115.720],
  ["M9", 162.000, 117.720],
  ["M9", 162.000, 119.720],
  ["M9", 162.000, 121.720],
  ["M9", 162.000, 123.720],
  ["M9", 162.000, 125.720],
  ["M9", 162.000, 127.720],
  ["M9", 162.000, 129.720],
  ["M9", 170.640, 115.720],
  ["M9", 170.640, 117.720],
  ["M9", 170.640, 119.720],
  ["M9", 170.640, 121.720],
  ["M9", 170.640, 123.720],
  ["M9", 170.640, 125.720],
  ["M9", 170.640, 127.720],
  ["M9", 170.640, 129.720],
  ["M9", 162.000, 158.920],
  ["M9", 162.000, 160.920],
  ["M9", 162.000, 162.920],
  ["M9", 162.000, 164.920],
  ["M9", 162.000, 166.920],
  ["M9", 162.000, 168.920],
  ["M9", 162.000, 170.920],
  ["M9", 162.000, 172.920],
  ["M9", 170.640, 158.920],
  ["M9", 170.640, 160.920],
  ["M9", 170.640, 162.920],
  ["M9", 170.640, 164.920],
  ["M9", 170.640, 166.920],
  ["M9", 170.640, 168.920],
  ["M9", 170.640, 170.920],
  ["M9", 170.640, 172.920],
  ["M9", 205.200, 29.320],
  ["M9", 205.200, 31.320],
  ["M9", 205.200, 33.320],
  ["M9", 205.200, 35.320],
  ["M9", 205.200, 37.320],
  ["M9", 205.200, 39.320],
  ["M9", 205.200, 41.320],
  ["M9", 205.200, 43.320],
  ["M9", 213.840, 29.320],
  ["M9", 213.840, 31.320],
  ["M9", 213.840, 33.320],
  ["M9", 213.840, 35.320],
  ["M9", 213.840, 37.320],
  ["M9", 213.840, 39.320],
  ["M9", 213.840, 41.320],
  ["M9", 213.840, 43.320],
  ["M9", 205.200, 72.520],
  ["M9", 205.200, 74.520],
  ["M9", 205.200, 76.520],
  ["M9", 205.200, 78.520],
  ["M9", 205.200, 80.520],
  ["M9", 205.200, 82.520],
  ["M9", 205.200, 84.520],
  ["M9", 205.200, 86.520],
  ["M9", 213.840, 72.520],
  ["M9", 213.840, 74.520],
  ["M9", 213.840, 76.520],
  ["M9", 213.840, 78.520],
  ["M9", 213.840, 80.520],
  ["M9", 213.840, 82.520],
  ["M9", 213.840, 84.520],
  ["M9", 213.840, 86.520],
  ["M9", 205.200, 115.720],
  ["M9", 205.200, 117.720],
  ["M9", 205.200, 119.720],
  ["M9", 205.200, 121.720],
  ["M9", 205.200, 123.720],
  ["M9", 205.200, 125.720],
  ["M9", 205.200, 127.720],
  ["M9", 205.200, 129.720],
  ["M9", 213.840, 115.720],
  ["M9", 213.840, 117.720],
  ["M9", 213.840, 119.720],
  ["M9", 213.840, 121.720],
  ["M9", 213.840, 123.720],
  ["M9", 213.840, 125.720],
  ["M9", 213.840, 127.720],
  ["M9", 213.840, 129.720],
  ["M9", 205.200, 158.920],
  ["M9", 205.200, 160.920],
  ["M9", 205.200, 162.920],
  ["M9", 205.200, 164.920],
  ["M9", 205.200, 166.920],
  ["M9", 205.200, 168.920],
  ["M9", 205.200, 170.920],
  ["M9", 205.200, 172.920],
  ["M9", 213.840, 158.920],
  ["M9", 213.840, 160.920],
  ["M9", 213.840, 162.920],
  ["M9", 213.840, 164.920],
  ["M9", 213.840, 166.920],
  ["M9", 213.840, 168.920],
  ["M9", 213.840, 170.920],
  ["M9", 213.840, 172.920],
  ["M9", 248.400, 29.320],
  ["M9", 248.400, 31.320],
  ["M9", 248.400, 33.320],
  ["M9", 248.400, 35.320],
  ["M9", 248.400, 37.320],
  ["M9", 248.400, 39.320],
  ["M9", 248.400, 41.320],
  ["M9", 248.400, 43.320],
  ["M9", 257.040, 29.320],
  ["M9", 257.040, 31.320],
  ["M9", 257.040, 33.320],
  ["M9", 257.040, 35.320],
  ["M9", 257.040, 37.320],
  ["M9", 257.040, 39.320],
  ["M9", 257.040, 41.320],
  ["M9", 257.040, 43.320],
  ["M9", 248.400, 72.520],
  ["M9", 248.400, 74.520],
  ["M9", 248.400, 76.520],
  ["M9", 248.400, 78.520],
  ["M9", 248.400, 80.520],
  ["M9", 248.400, 82.520],
  ["M9", 248.400, 84.520],
  ["M9", 248.400, 86.520],
  ["M9", 257.040, 72.520],
  ["M9", 257.040, 74.520],
  ["M9", 257.040, 76.520],
  ["M9", 257.040, 78.520],
  ["M9", 257.040, 80.520],
  ["M9", 257.040, 82.520],
  ["M9", 257.040, 84.520],
  ["M9", 257.040, 86.520],
  ["M9", 248.400, 115.720],
  ["M9", 248.400, 117.720],
  ["M9", 248.400, 119.720],
  ["M9", 248.400, 121.720],
  ["M9", 248.400, 123.720],
  ["M9", 248.400, 125.720],
  ["M9", 248.400, 127.720],
  ["M9", 248.400, 129.720],
  ["M9", 257.040, 115.720],
  ["M9", 257.040, 117.720],
  ["M9", 257.040, 119.720],
  ["M9", 257.040, 121.720],
  ["M9", 257.040, 123.720],
  ["M9", 257.040, 125.720],
  ["M9", 257.040, 127.720],
  ["M9", 257.040, 129.720],
  ["M9", 248.400, 158.920],
  ["M9", 248.400, 160.920],
  ["M9", 248.400, 162.920],
  ["M9", 248.400, 164.920],
  ["M9", 248.400, 166.920],
  ["M9", 248.400, 168.920],
  ["M9", 248.400, 170.920],
  ["M9", 248.400, 172.920],
  ["M9", 257.040, 158.920],
  ["M9", 257.040, 160.920],
  ["M9", 257.040, 162.920],
  ["M9", 257.040, 164.920],
  ["M9", 257.040, 166.920],
  ["M9", 257.040, 168.920],
  ["M9", 257.040, 170.920],
  ["M9", 257.040, 172.920],
  ["M9", 291.600, 29.320],
  ["M9", 291.600, 31.320],
  ["M9", 291.600, 33.320],
  ["M9", 291.600, 35.320],
  ["M9", 291.600, 37.320],
  ["M9", 291.600, 39.320],
  ["M9", 291.600, 41.320],
  ["M9", 291.600, 43.320],
  ["M9", 300.240, 29.320],
  ["M9", 300.240, 31.320],
  ["M9", 300.240, 33.320],
  ["M9", 300.240, 35.320],
  ["M9", 300.240, 37.320],
  ["M9", 300.240, 39.320],
  ["M9", 300.240, 41.320],
  ["M9", 300.240, 43.320],
  ["M9", 291.600, 72.520],
  ["M9", 291.600, 74.520],
  ["M9", 291.600, 76.520],
  ["M9", 291.600, 78.520],
  ["M9", 291.600, 80.520],
  ["M9", 291.600, 82.520],
  ["M9", 291.600, 84.520],
  ["M9", 291.600, 86.520],
  ["M9", 300.240, 72.520],
  ["M9", 300.240, 74.520],
  ["M9", 300.240, 76.520],
  ["M9", 300.240, 78.520],
  ["M9", 300.240, 80.520],
  ["M9", 300.240, 82.520],
  ["M9", 300.240, 84.520],
  ["M9", 300.240, 86.520],
  ["M9", 291.600, 115.720],
  ["M9", 291.600, 117.720],
  ["M9", 291.600, 119.720],
  ["M9", 291.600, 121.720],
  ["M9", 291.600, 123.720],
  ["M9", 291.600, 125.720],
  ["M9", 291.600, 127.720],
  ["M9", 291.600, 129.720],
  ["M9", 300.240, 115.720],
  ["M9", 300.240, 117.720],
  ["M9", 300.240, 119.720],
  ["M9", 300.240, 121.720],
  ["M9", 300.240, 123.720],
  ["M9", 300.240, 125.720],
  ["M9", 300.240, 127.720],
  ["M9", 300.240, 129.720],
  ["M9", 291.600, 158.920],
  ["M9", 291.600, 160.920],
  ["M9", 291.600, 162.920],
  ["M9", 291.600, 164.920],
  ["M9", 291.600, 166.920],
  ["M9", 291.600, 168.920],
  ["M9", 291.600, 170.920],
  ["M9", 291.600, 172.920],
  ["M9", 300.240, 158.920],
  ["M9", 300.240, 160.920],
  ["M9", 300.240, 162.920],
  ["M9", 300.240, 164.920],
  ["M9", 300.240, 166.920],
  ["M9", 300.240, 168.920],
  ["M9", 300.240, 170.920],
  ["M9", 300.240, 172.920],
  ["M9", 334.800, 29.320],
  ["M9", 334.800, 31.320],
  ["M9", 334.800, 33.320],
  ["M9", 334.800, 35.320],
  ["M9", 334.800, 37.320],
  ["M9", 334.800, 39.320],
  ["M9", 334.800, 41.320],
  ["M9", 334.800, 43.320],
  ["M9", 343.440, 29.320],
  ["M9", 343.440, 31.320],
  ["M9", 343.440, 33.320],
  ["M9", 343.440, 35.320],
  ["M9", 343.440, 37.320],
  ["M9", 343.440, 39.320],
  ["M9", 343.440, 41.320],
  ["M9", 343.440, 43.320],
  ["M9", 334.800, 72.520],
  ["M9", 334.800, 74.520],
  ["M9", 334.800, 76.520],
  ["M9", 334.800, 78.520],
  ["M9", 334.800, 80.520],
  ["M9", 334.800, 82.520],
  ["M9", 334.800, 84.520],
  ["M9", 334.800, 86.520],
  ["M9", 343.440, 72.520],
  ["M9", 343.440, 74.520],
  ["M9", 343.440, 76.520],
  ["M9", 343.440, 78.520],
  ["M9", 343.440, 80.520],
  ["M9", 343.440, 82.520],
  ["M9", 343.440, 84.520],
  ["M9", 343.440, 86.520],
  ["M9", 334.800, 115.720],
  ["M9", 334.800, 117.720],
  ["M9", 334.800, 119.720],
  ["M9", 334.800, 121.720],
  ["M9", 334.800, 123.720],
  ["M9", 334.800, 125.720],
  ["M9", 334.800, 127.720],
  ["M9", 334.800, 129.720],
  ["M9", 343.440, 115.720],
  ["M9", 343.440, 117.720],
  ["M9", 343.440, 119.720],
  ["M9", 343.440, 121.720],
  ["M9", 343.440, 123.720],
  ["M9", 343.440, 125.720],
  ["M9", 343.440, 127.720],
  ["M9", 343.440, 129.720],
  ["M9", 334.800, 158.920],
  ["M9", 334.800, 160.920],
  ["M9", 334.800, 162.920],
  ["M9", 334.800, 164.920],
  ["M9", 334.800, 166.920],
  ["M9", 334.800, 168.920],
  ["M9", 334.800, 170.920],
  ["M9", 334.800, 172.920],
  ["M9", 343.440, 158.920],
  ["M9", 343.440, 160.920],
  ["M9", 343.440, 162.920],
  ["M9", 343.440, 164.920],
  ["M9", 343.440, 166.920],
  ["M9", 343.440, 168.920],
  ["M9", 343.440, 170.920],
  ["M9", 343.440, 172.920],
  ["M9", 378.000, 29.320],
  ["M9", 378.000, 31.320],
  ["M9", 378.000, 33.320],
  ["M9", 378.000, 35.320],
  ["M9", 378.000, 37.320],
  ["M9", 378.000, 39.320],
  ["M9", 378.000, 41.320],
  ["M9", 378.000, 43.320],
  ["M9", 386.640, 29.320],
  ["M9", 386.640, 31.320],
  ["M9", 386.640, 33.320],
  ["M9", 386.640, 35.320],
  ["M9", 386.640, 37.320],
  ["M9", 386.640, 39.320],
  ["M9", 386.640, 41.320],
  ["M9", 386.640, 43.320],
  ["M9", 378.000, 72.520],
  ["M9", 378.000, 74.520],
  ["M9", 378.000, 76.520],
  ["M9", 378.000, 78.520],
  ["M9", 378.000, 80.520],
  ["M9", 378.000, 82.520],
  ["M9", 378.000, 84.520],
  ["M9", 378.000, 86.520],
  ["M9", 386.640, 72.520],
  ["M9", 386.640, 74.520],
  ["M9", 386.640, 76.520],
  ["M9", 386.640, 78.520],
  ["M9", 386.640, 80.520],
  ["M9", 386.640, 82.520],
  ["M9", 386.640, 84.520],
  ["M9", 386.640, 86.520],
  ["M9", 378.000, 115.720],
  ["M9", 378.000, 117.720],
  ["M9", 378.000, 119.720],
  ["M9", 378.000, 121.720],
  ["M9", 378.000, 123.720],
  ["M9", 378.000, 125.720],
  ["M9", 378.000, 127.720],
  ["M9", 378.000, 129.720],
  ["M9", 386.640, 115.720],
  ["M9", 386.640, 117.720],
  ["M9", 386.640, 119.720],
  ["M9", 386.640, 121.720],
  ["M9", 386.640, 123.720],
  ["M9", 386.640, 125.720],
  ["M9", 386.640, 127.720],
  ["M9", 386.640, 129.720],
  ["M9", 378.000, 158.920],
  ["M9", 378.000, 160.920],
  ["M9", 378.000, 162.920],
  ["M9", 378.000, 164.920],
  ["M9", 378.000, 166.920],
  ["M9", 378.000, 168.920],
  ["M9", 378.000, 170.920],
  ["M9", 378.000, 172.920],
  ["M9", 386.640, 158.920],
  ["M9", 386.640, 160.920],
  ["M9", 386.640, 162.920],
  ["M9", 386.640, 164.920],
  ["M9", 386.640, 166.920],
  ["M9", 386.640, 168.920],
  ["M9", 386.640, 170.920],
  ["M9", 386.640, 172.920],
  ["M9", 421.200, 29.320],
  ["M9", 421.200, 31.320],
  ["M9", 421.200, 33.320],
  ["M9", 421.200, 35.320],
  ["M9", 421.200, 37.320],
  ["M9", 421.200, 39.320],
  ["M9", 421.200, 41.320],
  ["M9", 421.200, 43.320],
  ["M9", 429.840, 29.320],
  ["M9", 429.840, 31.320],
  ["M9", 429.840, 33.320],
  ["M9", 429.840, 35.320],
  ["M9", 429.840, 37.320],
  ["M9", 429.840, 39.320],
  ["M9", 429.840, 41.320],
  ["M9", 429.840, 43.320],
  ["M9", 421.200, 72.520],
  ["M9", 421.200, 74.520],
  ["M9", 421.200, 76.520],
  ["M9", 421.200, 78.520],
  ["M9", 421.200, 80.520],
  ["M9", 421.200, 82.520],
  ["M9", 421.200, 84.520],
  ["M9", 421.200, 86.520],
  ["M9", 429.840, 72.520],
  ["M9", 429.840, 74.520],
  ["M9", 429.840, 76.520],
  ["M9", 429.840, 78.520],
  ["M9", 429.840, 80.520],
  ["M9", 429.840, 82.520],
  ["M9", 429.840, 84.520],
  ["M9", 429.840, 86.520],
  ["M9", 421.200, 115.720],
  ["M9", 421.200, 117.720],
  ["M9", 421.200, 119.720],
  ["M9", 421.200, 121.720],
  ["M9", 421.200, 123.720],
  ["M9", 421.200, 125.720],
  ["M9", 421.200, 127.720],
  ["M9", 421.200, 129.720],
  ["M9", 429.840, 115.720],
  ["M9", 429.840, 117.720],
  ["M9", 429.840, 119.720],
  ["M9", 429.840, 121.720],
  ["M9", 429.840, 123.720],
  ["M9", 429.840, 125.720],
  ["M9", 429.840, 127.720],
  ["M9", 429.840, 129.720],
  ["M9", 421.200, 158.920],
  ["M9", 421.200, 160.920],
  ["M9", 421.200, 162.920],
  ["M9", 421.200, 164.920],
  ["M9", 421.200, 166.920],
  ["M9", 421.200, 168.920],
  ["M9", 421.200, 170.920],
  ["M9", 421.200, 172.920],
  ["M9", 429.840, 158.920],
  ["M9", 429.840, 160.920],
  ["M9", 429.840, 162.920],
  ["M9", 429.840, 164.920],
  ["M9", 429.840, 166.920],
  ["M9", 429.840, 168.920],
  ["M9", 429.840, 170.920],
  ["M9", 429.840, 172.920],
]

[files]
synth = "build/eco/synth/dqe_top/synth.v"
def = "build/flow/dqe_top_eco2/final.def"
gds = "build/flow/dqe_top_eco2/final.gds"

# The start is the routed top of the same build, made from rtl/ by the
# flow, so its cells, places and fill are those of the masks that the metal
# change goes onto.
[frozen]
start = "build/flow/dqe_top/final.def"
# The patch routes its nets on M2 to M6 with pin access on M1, and the nets
# that gain a pin lose their old wires, which reach M6, so the wires, vias
# and fill of every layer above stay as they are.
layers = ["M7", "M8", "M9", "V6", "V7", "V8"]

# goals of a metal-only change, whose masks below the first metal are the
# top's
# new logic comes from spare cells already placed
[[goal]]
figure = "cells_added"
max = 0

# a cell that the patch leaves without a load stays in place, disconnected
[[goal]]
figure = "cells_removed"
max = 0

# another size is another cell in the base layers
[[goal]]
figure = "cells_resized"
max = 0

# no cell moves, spare cells included
[[goal]]
figure = "cells_moved"
max = 0

# the patch's nets and no other, those of metal revision E1: 9 new outputs,
# 12 nets that gain a pin, the one that loses its loads, and the 8 tie nets
# of the three spare clusters that give up a spare input; every other net
# is held in the route
[[goal]]
figure = "nets_rerouted"
max = 30

[[mode]]
name = "func"
sdc = ["constraints/dqe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dqe_top.shift.sdc"]

# register files, with the project's own models; the 64x64 sits in the slices
[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/rtl/models/fakeregfile_128x64.sv"]

# the slice, hardened once and placed four times
[[macro]]
name = "dqe_slice"
lef = "build/views/dqe_slice/dqe_slice.lef"
gds = "build/views/dqe_slice/dqe_slice.gds"
lib = { slow = "build/views/dqe_slice/dqe_slice_SS.lib", typical = "build/views/dqe_slice/dqe_slice_TT.lib", fast = "build/views/dqe_slice/dqe_slice_FF.lib" }

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops and stitched into the top's eleven chains after the floorplan, and the slices' chains are joined to their ports"

# register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.u_cfg.request_toggle*", "u_register_port.u_core.ack_toggle*"]
modes = ["func"]
reason = "the request toggle enters a two-flop synchroniser on core_clk and the acknowledge toggle one on reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.u_cfg.access_write*", "u_register_port.u_cfg.access_addr*", "u_register_port.u_cfg.access_wdata*", "u_register_port.u_core.result_error*", "u_register_port.u_core.result_rdata*"]
modes = ["func"]
reason = "access and result words are held while the other side reads them, behind clock gates enabled by the other side's synchronised toggle"

[[crossing]]
scheme = "synchroniser"
from = ["reg_rst_n"]
to = ["u_register_port.u_core.u_reg_reset_sync.stage1*"]
modes = ["func"]
reason = "reg_rst_n reaches the core side of the register port only through a two-flop reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.rst_n_out*"]
to = ["u_register_port.u_cfg.u_core_reset_sync.stage1*"]
modes = ["func"]
reason = "the core reset reaches the reg_clk side of the register port only through a two-flop reset synchroniser, from the register that resets the top's own core_clk logic"

# outputs that the protocol fixes
[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst"]
reason = "every read is one INCR burst of two 32-byte beats, so ARLEN is 1, ARSIZE 5 and ARBURST 1"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]"]
reason = "blocks are 64-byte aligned, so the low six address bits are zero"

# inputs that the engine does not need
[[allow]]
what = "unread_input"
names = ["m_axi_rlast"]
reason = "the engine counts the two beats of each ID itself"

[[allow]]
what = "unread_input"
names = ["m_axi_rresp[0]"]
reason = "only bit 1 tells an error (SLVERR or DECERR); EXOKAY is never asked for"

# power of the block with its register files gated, held as at the top
# The locked limits add 3 mW to each of the 42 register files, the slices'
# included, so the block's Liberty power in the workload is power_mw less
# 126 mW, held to 125 mW (Design specification, section Register file clock
# gating). The register files' own power is bounded by check-rf-power, which
# adds the slices' and this level's register files from their power reports.
[[goal]]
figure = "liberty_power_mw"
value = "power_mw - 126"
max = 125.0
