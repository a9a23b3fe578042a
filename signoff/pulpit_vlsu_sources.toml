# The supplies come in through 96 bumps of 16 um on M9, 25 um apart along
# three rows, VDD and VSS alternating (flow/pulpit_vlsu/bumps.py lists the
# points where each bump meets its net's straps). Each slice draws its own run's power at its M6 pins (the
# default for a hardened block): its cells and both SRAMs, not the SRAMs alone.
[power]
sources.VDD = [["M9", 14.960, 14.960], ["M9", 14.960, 23.600], ["M9", 58.160, 14.960], ["M9", 58.160, 23.600], ["M9", 66.800, 14.960], ["M9", 66.800, 23.600], ["M9", 110.000, 14.960], ["M9", 110.000, 23.600], ["M9", 118.640, 14.960], ["M9", 118.640, 23.600], ["M9", 161.840, 14.960], ["M9", 161.840, 23.600], ["M9", 170.480, 14.960], ["M9", 170.480, 23.600], ["M9", 213.680, 14.960], ["M9", 213.680, 23.600], ["M9", 222.320, 14.960], ["M9", 222.320, 23.600], ["M9", 256.880, 14.960], ["M9", 256.880, 23.600], ["M9", 265.520, 14.960], ["M9", 265.520, 23.600], ["M9", 308.720, 14.960], ["M9", 308.720, 23.600], ["M9", 317.360, 14.960], ["M9", 317.360, 23.600], ["M9", 360.560, 14.960], ["M9", 360.560, 23.600], ["M9", 369.200, 14.960], ["M9", 369.200, 23.600], ["M9", 412.400, 14.960], ["M9", 412.400, 23.600], ["M9", 421.040, 14.960], ["M9", 421.040, 23.600], ["M9", 464.240, 14.960], ["M9", 464.240, 23.600], ["M9", 507.440, 14.960], ["M9", 507.440, 23.600], ["M9", 516.080, 14.960], ["M9", 516.080, 23.600], ["M9", 559.280, 14.960], ["M9", 559.280, 23.600], ["M9", 567.920, 14.960], ["M9", 567.920, 23.600], ["M9", 611.120, 14.960], ["M9", 611.120, 23.600], ["M9", 619.760, 14.960], ["M9", 619.760, 23.600], ["M9", 662.960, 14.960], ["M9", 662.960, 23.600], ["M9", 671.600, 14.960], ["M9", 671.600, 23.600], ["M9", 714.800, 14.960], ["M9", 714.800, 23.600], ["M9", 758.000, 14.960], ["M9", 758.000, 23.600], ["M9", 766.640, 14.960], ["M9", 766.640, 23.600], ["M9", 32.240, 58.160], ["M9", 32.240, 66.800], ["M9", 40.880, 58.160], ["M9", 40.880, 66.800], ["M9", 84.080, 58.160], ["M9", 84.080, 66.800], ["M9", 92.720, 58.160], ["M9", 92.720, 66.800], ["M9", 135.920, 58.160], ["M9", 135.920, 66.800], ["M9", 144.560, 58.160], ["M9", 144.560, 66.800], ["M9", 187.760, 58.160], ["M9", 187.760, 66.800], ["M9", 196.400, 58.160], ["M9", 196.400, 66.800], ["M9", 239.600, 58.160], ["M9", 239.600, 66.800], ["M9", 282.800, 58.160], ["M9", 282.800, 66.800], ["M9", 291.440, 58.160], ["M9", 291.440, 66.800], ["M9", 334.640, 58.160], ["M9", 334.640, 66.800], ["M9", 343.280, 58.160], ["M9", 343.280, 66.800], ["M9", 386.480, 58.160], ["M9", 386.480, 66.800], ["M9", 395.120, 58.160], ["M9", 395.120, 66.800], ["M9", 438.320, 58.160], ["M9", 438.320, 66.800], ["M9", 446.960, 58.160], ["M9", 446.960, 66.800], ["M9", 481.520, 58.160], ["M9", 481.520, 66.800], ["M9", 490.160, 58.160], ["M9", 490.160, 66.800], ["M9", 533.360, 58.160], ["M9", 533.360, 66.800], ["M9", 542.000, 58.160], ["M9", 542.000, 66.800], ["M9", 585.200, 58.160], ["M9", 585.200, 66.800], ["M9", 593.840, 58.160], ["M9", 593.840, 66.800], ["M9", 637.040, 58.160], ["M9", 637.040, 66.800], ["M9", 645.680, 58.160], ["M9", 645.680, 66.800], ["M9", 688.880, 58.160], ["M9", 688.880, 66.800], ["M9", 732.080, 58.160], ["M9", 732.080, 66.800], ["M9", 740.720, 58.160], ["M9", 740.720, 66.800], ["M9", 783.920, 58.160], ["M9", 783.920, 66.800], ["M9", 792.560, 58.160], ["M9", 792.560, 66.800], ["M9", 14.960, 101.360], ["M9", 14.960, 110.000], ["M9", 58.160, 101.360], ["M9", 58.160, 110.000], ["M9", 66.800, 101.360], ["M9", 66.800, 110.000], ["M9", 110.000, 101.360], ["M9", 110.000, 110.000], ["M9", 118.640, 101.360], ["M9", 118.640, 110.000], ["M9", 161.840, 101.360], ["M9", 161.840, 110.000], ["M9", 170.480, 101.360], ["M9", 170.480, 110.000], ["M9", 213.680, 101.360], ["M9", 213.680, 110.000], ["M9", 222.320, 101.360], ["M9", 222.320, 110.000], ["M9", 256.880, 101.360], ["M9", 256.880, 110.000], ["M9", 265.520, 101.360], ["M9", 265.520, 110.000], ["M9", 308.720, 101.360], ["M9", 308.720, 110.000], ["M9", 317.360, 101.360], ["M9", 317.360, 110.000], ["M9", 360.560, 101.360], ["M9", 360.560, 110.000], ["M9", 369.200, 101.360], ["M9", 369.200, 110.000], ["M9", 412.400, 101.360], ["M9", 412.400, 110.000], ["M9", 421.040, 101.360], ["M9", 421.040, 110.000], ["M9", 464.240, 101.360], ["M9", 464.240, 110.000], ["M9", 507.440, 101.360], ["M9", 507.440, 110.000], ["M9", 516.080, 101.360], ["M9", 516.080, 110.000], ["M9", 559.280, 101.360], ["M9", 559.280, 110.000], ["M9", 567.920, 101.360], ["M9", 567.920, 110.000], ["M9", 611.120, 101.360], ["M9", 611.120, 110.000], ["M9", 619.760, 101.360], ["M9", 619.760, 110.000], ["M9", 662.960, 101.360], ["M9", 662.960, 110.000], ["M9", 671.600, 101.360], ["M9", 671.600, 110.000], ["M9", 714.800, 101.360], ["M9", 714.800, 110.000], ["M9", 758.000, 101.360], ["M9", 758.000, 110.000], ["M9", 766.640, 101.360], ["M9", 766.640, 110.000]]
sources.VSS = [["M9", 36.560, 19.280], ["M9", 36.560, 27.920], ["M9", 45.200, 19.280], ["M9", 45.200, 27.920], ["M9", 88.400, 19.280], ["M9", 88.400, 27.920], ["M9", 97.040, 19.280], ["M9", 97.040, 27.920], ["M9", 131.600, 19.280], ["M9", 131.600, 27.920], ["M9", 140.240, 19.280], ["M9", 140.240, 27.920], ["M9", 183.440, 19.280], ["M9", 183.440, 27.920], ["M9", 192.080, 19.280], ["M9", 192.080, 27.920], ["M9", 235.280, 19.280], ["M9", 235.280, 27.920], ["M9", 243.920, 19.280], ["M9", 243.920, 27.920], ["M9", 287.120, 19.280], ["M9", 287.120, 27.920], ["M9", 295.760, 19.280], ["M9", 295.760, 27.920], ["M9", 338.960, 19.280], ["M9", 338.960, 27.920], ["M9", 382.160, 19.280], ["M9", 382.160, 27.920], ["M9", 390.800, 19.280], ["M9", 390.800, 27.920], ["M9", 434.000, 19.280], ["M9", 434.000, 27.920], ["M9", 442.640, 19.280], ["M9", 442.640, 27.920], ["M9", 485.840, 19.280], ["M9", 485.840, 27.920], ["M9", 494.480, 19.280], ["M9", 494.480, 27.920], ["M9", 537.680, 19.280], ["M9", 537.680, 27.920], ["M9", 546.320, 19.280], ["M9", 546.320, 27.920], ["M9", 589.520, 19.280], ["M9", 589.520, 27.920], ["M9", 632.720, 19.280], ["M9", 632.720, 27.920], ["M9", 641.360, 19.280], ["M9", 641.360, 27.920], ["M9", 684.560, 19.280], ["M9", 684.560, 27.920], ["M9", 693.200, 19.280], ["M9", 693.200, 27.920], ["M9", 736.400, 19.280], ["M9", 736.400, 27.920], ["M9", 745.040, 19.280], ["M9", 745.040, 27.920], ["M9", 788.240, 19.280], ["M9", 788.240, 27.920], ["M9", 796.880, 19.280], ["M9", 796.880, 27.920], ["M9", 10.640, 62.480], ["M9", 10.640, 71.120], ["M9", 19.280, 62.480], ["M9", 19.280, 71.120], ["M9", 62.480, 62.480], ["M9", 62.480, 71.120], ["M9", 71.120, 62.480], ["M9", 71.120, 71.120], ["M9", 114.320, 62.480], ["M9", 114.320, 71.120], ["M9", 157.520, 62.480], ["M9", 157.520, 71.120], ["M9", 166.160, 62.480], ["M9", 166.160, 71.120], ["M9", 209.360, 62.480], ["M9", 209.360, 71.120], ["M9", 218.000, 62.480], ["M9", 218.000, 71.120], ["M9", 261.200, 62.480], ["M9", 261.200, 71.120], ["M9", 269.840, 62.480], ["M9", 269.840, 71.120], ["M9", 313.040, 62.480], ["M9", 313.040, 71.120], ["M9", 321.680, 62.480], ["M9", 321.680, 71.120], ["M9", 364.880, 62.480], ["M9", 364.880, 71.120], ["M9", 408.080, 62.480], ["M9", 408.080, 71.120], ["M9", 416.720, 62.480], ["M9", 416.720, 71.120], ["M9", 459.920, 62.480], ["M9", 459.920, 71.120], ["M9", 468.560, 62.480], ["M9", 468.560, 71.120], ["M9", 511.760, 62.480], ["M9", 511.760, 71.120], ["M9", 520.400, 62.480], ["M9", 520.400, 71.120], ["M9", 563.600, 62.480], ["M9", 563.600, 71.120], ["M9", 572.240, 62.480], ["M9", 572.240, 71.120], ["M9", 606.800, 62.480], ["M9", 606.800, 71.120], ["M9", 615.440, 62.480], ["M9", 615.440, 71.120], ["M9", 658.640, 62.480], ["M9", 658.640, 71.120], ["M9", 667.280, 62.480], ["M9", 667.280, 71.120], ["M9", 710.480, 62.480], ["M9", 710.480, 71.120], ["M9", 719.120, 62.480], ["M9", 719.120, 71.120], ["M9", 762.320, 62.480], ["M9", 762.320, 71.120], ["M9", 770.960, 62.480], ["M9", 770.960, 71.120], ["M9", 36.560, 105.680], ["M9", 36.560, 114.320], ["M9", 45.200, 105.680], ["M9", 45.200, 114.320], ["M9", 88.400, 105.680], ["M9", 88.400, 114.320], ["M9", 97.040, 105.680], ["M9", 97.040, 114.320], ["M9", 131.600, 105.680], ["M9", 131.600, 114.320], ["M9", 140.240, 105.680], ["M9", 140.240, 114.320], ["M9", 183.440, 105.680], ["M9", 183.440, 114.320], ["M9", 192.080, 105.680], ["M9", 192.080, 114.320], ["M9", 235.280, 105.680], ["M9", 235.280, 114.320], ["M9", 243.920, 105.680], ["M9", 243.920, 114.320], ["M9", 287.120, 105.680], ["M9", 287.120, 114.320], ["M9", 295.760, 105.680], ["M9", 295.760, 114.320], ["M9", 338.960, 105.680], ["M9", 338.960, 114.320], ["M9", 382.160, 105.680], ["M9", 382.160, 114.320], ["M9", 390.800, 105.680], ["M9", 390.800, 114.320], ["M9", 434.000, 105.680], ["M9", 434.000, 114.320], ["M9", 442.640, 105.680], ["M9", 442.640, 114.320], ["M9", 485.840, 105.680], ["M9", 485.840, 114.320], ["M9", 494.480, 105.680], ["M9", 494.480, 114.320], ["M9", 537.680, 105.680], ["M9", 537.680, 114.320], ["M9", 546.320, 105.680], ["M9", 546.320, 114.320], ["M9", 589.520, 105.680], ["M9", 589.520, 114.320], ["M9", 632.720, 105.680], ["M9", 632.720, 114.320], ["M9", 641.360, 105.680], ["M9", 641.360, 114.320], ["M9", 684.560, 105.680], ["M9", 684.560, 114.320], ["M9", 693.200, 105.680], ["M9", 693.200, 114.320], ["M9", 736.400, 105.680], ["M9", 736.400, 114.320], ["M9", 745.040, 105.680], ["M9", 745.040, 114.320], ["M9", 788.240, 105.680], ["M9", 788.240, 114.320], ["M9", 796.880, 105.680], ["M9", 796.880, 114.320]]
