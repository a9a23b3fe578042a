# The supplies of the die come in through 93
# bumps of 16 um on M9, 25 um apart along three rows 50 um apart, VDD and
# VSS alternating (flow/pulpit_vlsu/bumps.py lists the points where each
# bump meets its net's straps). A VDD bump of the middle row meets a single
# M8 strap, so VDD has 143 points and VSS 172. Each slice draws its own run's
# power at its M6 pins.
[power]
sources.VDD = [
  ["M9", 14.960, 23.600], ["M9", 14.960, 32.240], ["M9", 58.160, 23.600], ["M9", 58.160, 32.240],
  ["M9", 66.800, 23.600], ["M9", 66.800, 32.240], ["M9", 110.000, 23.600], ["M9", 110.000, 32.240],
  ["M9", 118.640, 23.600], ["M9", 118.640, 32.240], ["M9", 161.840, 23.600], ["M9", 161.840, 32.240],
  ["M9", 170.480, 23.600], ["M9", 170.480, 32.240], ["M9", 213.680, 23.600], ["M9", 213.680, 32.240],
  ["M9", 222.320, 23.600], ["M9", 222.320, 32.240], ["M9", 265.520, 23.600], ["M9", 265.520, 32.240],
  ["M9", 308.720, 23.600], ["M9", 308.720, 32.240], ["M9", 317.360, 23.600], ["M9", 317.360, 32.240],
  ["M9", 360.560, 23.600], ["M9", 360.560, 32.240], ["M9", 369.200, 23.600], ["M9", 369.200, 32.240],
  ["M9", 412.400, 23.600], ["M9", 412.400, 32.240], ["M9", 421.040, 23.600], ["M9", 421.040, 32.240],
  ["M9", 464.240, 23.600], ["M9", 464.240, 32.240], ["M9", 472.880, 23.600], ["M9", 472.880, 32.240],
  ["M9", 507.440, 23.600], ["M9", 507.440, 32.240], ["M9", 516.080, 23.600], ["M9", 516.080, 32.240],
  ["M9", 559.280, 23.600], ["M9", 559.280, 32.240], ["M9", 567.920, 23.600], ["M9", 567.920, 32.240],
  ["M9", 611.120, 23.600], ["M9", 611.120, 32.240], ["M9", 619.760, 23.600], ["M9", 619.760, 32.240],
  ["M9", 662.960, 23.600], ["M9", 662.960, 32.240], ["M9", 671.600, 23.600], ["M9", 671.600, 32.240],
  ["M9", 714.800, 23.600], ["M9", 714.800, 32.240], ["M9", 758.000, 23.600], ["M9", 758.000, 32.240],
  ["M9", 766.640, 23.600], ["M9", 766.640, 32.240], ["M9", 40.880, 75.440], ["M9", 84.080, 75.440],
  ["M9", 92.720, 75.440], ["M9", 135.920, 75.440], ["M9", 144.560, 75.440], ["M9", 187.760, 75.440],
  ["M9", 196.400, 75.440], ["M9", 239.600, 75.440], ["M9", 248.240, 75.440], ["M9", 282.800, 75.440],
  ["M9", 291.440, 75.440], ["M9", 334.640, 75.440], ["M9", 343.280, 75.440], ["M9", 386.480, 75.440],
  ["M9", 395.120, 75.440], ["M9", 438.320, 75.440], ["M9", 446.960, 75.440], ["M9", 490.160, 75.440],
  ["M9", 533.360, 75.440], ["M9", 542.000, 75.440], ["M9", 585.200, 75.440], ["M9", 593.840, 75.440],
  ["M9", 637.040, 75.440], ["M9", 645.680, 75.440], ["M9", 688.880, 75.440], ["M9", 697.520, 75.440],
  ["M9", 740.720, 75.440], ["M9", 14.960, 118.640], ["M9", 14.960, 127.280], ["M9", 58.160, 118.640],
  ["M9", 58.160, 127.280], ["M9", 66.800, 118.640], ["M9", 66.800, 127.280], ["M9", 110.000, 118.640],
  ["M9", 110.000, 127.280], ["M9", 118.640, 118.640], ["M9", 118.640, 127.280], ["M9", 161.840, 118.640],
  ["M9", 161.840, 127.280], ["M9", 170.480, 118.640], ["M9", 170.480, 127.280], ["M9", 213.680, 118.640],
  ["M9", 213.680, 127.280], ["M9", 222.320, 118.640], ["M9", 222.320, 127.280], ["M9", 265.520, 118.640],
  ["M9", 265.520, 127.280], ["M9", 308.720, 118.640], ["M9", 308.720, 127.280], ["M9", 317.360, 118.640],
  ["M9", 317.360, 127.280], ["M9", 360.560, 118.640], ["M9", 360.560, 127.280], ["M9", 369.200, 118.640],
  ["M9", 369.200, 127.280], ["M9", 412.400, 118.640], ["M9", 412.400, 127.280], ["M9", 421.040, 118.640],
  ["M9", 421.040, 127.280], ["M9", 464.240, 118.640], ["M9", 464.240, 127.280], ["M9", 472.880, 118.640],
  ["M9", 472.880, 127.280], ["M9", 507.440, 118.640], ["M9", 507.440, 127.280], ["M9", 516.080, 118.640],
  ["M9", 516.080, 127.280], ["M9", 559.280, 118.640], ["M9", 559.280, 127.280], ["M9", 567.920, 118.640],
  ["M9", 567.920, 127.280], ["M9", 611.120, 118.640], ["M9", 611.120, 127.280], ["M9", 619.760, 118.640],
  ["M9", 619.760, 127.280], ["M9", 662.960, 118.640], ["M9", 662.960, 127.280], ["M9", 671.600, 118.640],
  ["M9", 671.600, 127.280], ["M9", 714.800, 118.640], ["M9", 714.800, 127.280], ["M9", 758.000, 118.640],
  ["M9", 758.000, 127.280], ["M9", 766.640, 118.640], ["M9", 766.640, 127.280]
]
sources.VSS = [
  ["M9", 36.560, 19.280], ["M9", 36.560, 27.920], ["M9", 45.200, 19.280], ["M9", 45.200, 27.920],
  ["M9", 88.400, 19.280], ["M9", 88.400, 27.920], ["M9", 97.040, 19.280], ["M9", 97.040, 27.920],
  ["M9", 140.240, 19.280], ["M9", 140.240, 27.920], ["M9", 183.440, 19.280], ["M9", 183.440, 27.920],
  ["M9", 192.080, 19.280], ["M9", 192.080, 27.920], ["M9", 235.280, 19.280], ["M9", 235.280, 27.920],
  ["M9", 243.920, 19.280], ["M9", 243.920, 27.920], ["M9", 287.120, 19.280], ["M9", 287.120, 27.920],
  ["M9", 295.760, 19.280], ["M9", 295.760, 27.920], ["M9", 338.960, 19.280], ["M9", 338.960, 27.920],
  ["M9", 347.600, 19.280], ["M9", 347.600, 27.920], ["M9", 390.800, 19.280], ["M9", 390.800, 27.920],
  ["M9", 434.000, 19.280], ["M9", 434.000, 27.920], ["M9", 442.640, 19.280], ["M9", 442.640, 27.920],
  ["M9", 485.840, 19.280], ["M9", 485.840, 27.920], ["M9", 494.480, 19.280], ["M9", 494.480, 27.920],
  ["M9", 537.680, 19.280], ["M9", 537.680, 27.920], ["M9", 546.320, 19.280], ["M9", 546.320, 27.920],
  ["M9", 589.520, 19.280], ["M9", 589.520, 27.920], ["M9", 598.160, 19.280], ["M9", 598.160, 27.920],
  ["M9", 632.720, 19.280], ["M9", 632.720, 27.920], ["M9", 641.360, 19.280], ["M9", 641.360, 27.920],
  ["M9", 684.560, 19.280], ["M9", 684.560, 27.920], ["M9", 693.200, 19.280], ["M9", 693.200, 27.920],
  ["M9", 736.400, 19.280], ["M9", 736.400, 27.920], ["M9", 745.040, 19.280], ["M9", 745.040, 27.920],
  ["M9", 10.640, 71.120], ["M9", 10.640, 79.760], ["M9", 19.280, 71.120], ["M9", 19.280, 79.760],
  ["M9", 62.480, 71.120], ["M9", 62.480, 79.760], ["M9", 71.120, 71.120], ["M9", 71.120, 79.760],
  ["M9", 114.320, 71.120], ["M9", 114.320, 79.760], ["M9", 122.960, 71.120], ["M9", 122.960, 79.760],
  ["M9", 157.520, 71.120], ["M9", 157.520, 79.760], ["M9", 166.160, 71.120], ["M9", 166.160, 79.760],
  ["M9", 209.360, 71.120], ["M9", 209.360, 79.760], ["M9", 218.000, 71.120], ["M9", 218.000, 79.760],
  ["M9", 261.200, 71.120], ["M9", 261.200, 79.760], ["M9", 269.840, 71.120], ["M9", 269.840, 79.760],
  ["M9", 313.040, 71.120], ["M9", 313.040, 79.760], ["M9", 321.680, 71.120], ["M9", 321.680, 79.760],
  ["M9", 364.880, 71.120], ["M9", 364.880, 79.760], ["M9", 408.080, 71.120], ["M9", 408.080, 79.760],
  ["M9", 416.720, 71.120], ["M9", 416.720, 79.760], ["M9", 459.920, 71.120], ["M9", 459.920, 79.760],
  ["M9", 468.560, 71.120], ["M9", 468.560, 79.760], ["M9", 511.760, 71.120], ["M9", 511.760, 79.760],
  ["M9", 520.400, 71.120], ["M9", 520.400, 79.760], ["M9", 563.600, 71.120], ["M9", 563.600, 79.760],
  ["M9", 572.240, 71.120], ["M9", 572.240, 79.760], ["M9", 615.440, 71.120], ["M9", 615.440, 79.760],
  ["M9", 658.640, 71.120], ["M9", 658.640, 79.760], ["M9", 667.280, 71.120], ["M9", 667.280, 79.760],
  ["M9", 710.480, 71.120], ["M9", 710.480, 79.760], ["M9", 719.120, 71.120], ["M9", 719.120, 79.760],
  ["M9", 762.320, 71.120], ["M9", 762.320, 79.760], ["M9", 770.960, 71.120], ["M9", 770.960, 79.760],
  ["M9", 36.560, 122.960], ["M9", 36.560, 131.600], ["M9", 45.200, 122.960], ["M9", 45.200, 131.600],
  ["M9", 88.400, 122.960], ["M9", 88.400, 131.600], ["M9", 97.040, 122.960], ["M9", 97.040, 131.600],
  ["M9", 140.240, 122.960], ["M9", 140.240, 131.600], ["M9", 183.440, 122.960], ["M9", 183.440, 131.600],
  ["M9", 192.080, 122.960], ["M9", 192.080, 131.600], ["M9", 235.280, 122.960], ["M9", 235.280, 131.600],
  ["M9", 243.920, 122.960], ["M9", 243.920, 131.600], ["M9", 287.120, 122.960], ["M9", 287.120, 131.600],
  ["M9", 295.760, 122.960], ["M9", 295.760, 131.600], ["M9", 338.960, 122.960], ["M9", 338.960, 131.600],
  ["M9", 347.600, 122.960], ["M9", 347.600, 131.600], ["M9", 390.800, 122.960], ["M9", 390.800, 131.600],
  ["M9", 434.000, 122.960], ["M9", 434.000, 131.600], ["M9", 442.640, 122.960], ["M9", 442.640, 131.600],
  ["M9", 485.840, 122.960], ["M9", 485.840, 131.600], ["M9", 494.480, 122.960], ["M9", 494.480, 131.600],
  ["M9", 537.680, 122.960], ["M9", 537.680, 131.600], ["M9", 546.320, 122.960], ["M9", 546.320, 131.600],
  ["M9", 589.520, 122.960], ["M9", 589.520, 131.600], ["M9", 598.160, 122.960], ["M9", 598.160, 131.600],
  ["M9", 632.720, 122.960], ["M9", 632.720, 131.600], ["M9", 641.360, 122.960], ["M9", 641.360, 131.600],
  ["M9", 684.560, 122.960], ["M9", 684.560, 131.600], ["M9", 693.200, 122.960], ["M9", 693.200, 131.600],
  ["M9", 736.400, 122.960], ["M9", 736.400, 131.600], ["M9", 745.040, 122.960], ["M9", 745.040, 131.600]
]
