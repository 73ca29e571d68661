# =============================================================================
# search_lane.feed.toml
# Lane feed points, written by scripts/feed_points.py
# =============================================================================
# The top's TopVia2 vias onto the lane's TopMetal1 pins in u_lane0 (N),
# in the lane's coordinates. Every instance has 390 to 420 per net. Write again with
# 'python3 scripts/feed_points.py --write signoff' after a change of either grid.

[power]
sources.VDD = [
    ["TopMetal1", 60.480, 16.800],
    ["TopMetal1", 60.480, 47.040],
    ["TopMetal1", 60.480, 77.280],
    ["TopMetal1", 60.480, 107.520],
    ["TopMetal1", 60.480, 137.760],
    ["TopMetal1", 60.480, 168.000],
    ["TopMetal1", 60.480, 198.240],
    ["TopMetal1", 60.480, 228.480],
    ["TopMetal1", 60.480, 258.720],
    ["TopMetal1", 60.480, 288.960],
    ["TopMetal1", 60.480, 319.200],
    ["TopMetal1", 60.480, 349.440],
    ["TopMetal1", 60.480, 379.680],
    ["TopMetal1", 60.480, 409.920],
    ["TopMetal1", 60.480, 440.160],
    ["TopMetal1", 60.480, 470.400],
    ["TopMetal1", 60.480, 500.640],
    ["TopMetal1", 60.480, 530.880],
    ["TopMetal1", 60.480, 561.120],
    ["TopMetal1", 60.480, 591.360],
    ["TopMetal1", 60.480, 621.600],
    ["TopMetal1", 60.480, 651.840],
    ["TopMetal1", 60.480, 682.080],
    ["TopMetal1", 60.480, 712.320],
    ["TopMetal1", 60.480, 742.560],
    ["TopMetal1", 60.480, 772.800],
    ["TopMetal1", 60.480, 803.040],
    ["TopMetal1", 60.480, 833.280],
    ["TopMetal1", 60.480, 863.520],
    ["TopMetal1", 60.480, 893.760],
    ["TopMetal1", 168.000, 16.800],
    ["TopMetal1", 168.000, 47.040],
    ["TopMetal1", 168.000, 77.280],
    ["TopMetal1", 168.000, 107.520],
    ["TopMetal1", 168.000, 137.760],
    ["TopMetal1", 168.000, 168.000],
    ["TopMetal1", 168.000, 198.240],
    ["TopMetal1", 168.000, 228.480],
    ["TopMetal1", 168.000, 258.720],
    ["TopMetal1", 168.000, 288.960],
    ["TopMetal1", 168.000, 319.200],
    ["TopMetal1", 168.000, 349.440],
    ["TopMetal1", 168.000, 379.680],
    ["TopMetal1", 168.000, 409.920],
    ["TopMetal1", 168.000, 440.160],
    ["TopMetal1", 168.000, 470.400],
    ["TopMetal1", 168.000, 500.640],
    ["TopMetal1", 168.000, 530.880],
    ["TopMetal1", 168.000, 561.120],
    ["TopMetal1", 168.000, 591.360],
    ["TopMetal1", 168.000, 621.600],
    ["TopMetal1", 168.000, 651.840],
    ["TopMetal1", 168.000, 682.080],
    ["TopMetal1", 168.000, 712.320],
    ["TopMetal1", 168.000, 742.560],
    ["TopMetal1", 168.000, 772.800],
    ["TopMetal1", 168.000, 803.040],
    ["TopMetal1", 168.000, 833.280],
    ["TopMetal1", 168.000, 863.520],
    ["TopMetal1", 168.000, 893.760],
    ["TopMetal1", 275.520, 16.800],
    ["TopMetal1", 275.520, 47.040],
    ["TopMetal1", 275.520, 77.280],
    ["TopMetal1", 275.520, 107.520],
    ["TopMetal1", 275.520, 137.760],
    ["TopMetal1", 275.520, 168.000],
    ["TopMetal1", 275.520, 198.240],
    ["TopMetal1", 275.520, 228.480],
    ["TopMetal1", 275.520, 258.720],
    ["TopMetal1", 275.520, 288.960],
    ["TopMetal1", 275.520, 319.200],
    ["TopMetal1", 275.520, 349.440],
    ["TopMetal1", 275.520, 379.680],
    ["TopMetal1", 275.520, 409.920],
    ["TopMetal1", 275.520, 440.160],
    ["TopMetal1", 275.520, 470.400],
    ["TopMetal1", 275.520, 500.640],
    ["TopMetal1", 275.520, 530.880],
    ["TopMetal1", 275.520, 561.120],
    ["TopMetal1", 275.520, 591.360],
    ["TopMetal1", 275.520, 621.600],
    ["TopMetal1", 275.520, 651.840],
    ["TopMetal1", 275.520, 682.080],
    ["TopMetal1", 275.520, 712.320],
    ["TopMetal1", 275.520, 742.560],
    ["TopMetal1", 275.520, 772.800],
    ["TopMetal1", 275.520, 803.040],
    ["TopMetal1", 275.520, 833.280],
    ["TopMetal1", 275.520, 863.520],
    ["TopMetal1", 275.520, 893.760],
    ["TopMetal1", 383.040, 16.800],
    ["TopMetal1", 383.040, 47.040],
    ["TopMetal1", 383.040, 77.280],
    ["TopMetal1", 383.040, 107.520],
    ["TopMetal1", 383.040, 137.760],
    ["TopMetal1", 383.040, 168.000],
    ["TopMetal1", 383.040, 198.240],
    ["TopMetal1", 383.040, 228.480],
    ["TopMetal1", 383.040, 258.720],
    ["TopMetal1", 383.040, 288.960],
    ["TopMetal1", 383.040, 319.200],
    ["TopMetal1", 383.040, 349.440],
    ["TopMetal1", 383.040, 379.680],
    ["TopMetal1", 383.040, 409.920],
    ["TopMetal1", 383.040, 440.160],
    ["TopMetal1", 383.040, 470.400],
    ["TopMetal1", 383.040, 500.640],
    ["TopMetal1", 383.040, 530.880],
    ["TopMetal1", 383.040, 561.120],
    ["TopMetal1", 383.040, 591.360],
    ["TopMetal1", 383.040, 621.600],
    ["TopMetal1", 383.040, 651.840],
    ["TopMetal1", 383.040, 682.080],
    ["TopMetal1", 383.040, 712.320],
    ["TopMetal1", 383.040, 742.560],
    ["TopMetal1", 383.040, 772.800],
    ["TopMetal1", 383.040, 803.040],
    ["TopMetal1", 383.040, 833.280],
    ["TopMetal1", 383.040, 863.520],
    ["TopMetal1", 383.040, 893.760],
    ["TopMetal1", 490.560, 16.800],
    ["TopMetal1", 490.560, 47.040],
    ["TopMetal1", 490.560, 77.280],
    ["TopMetal1", 490.560, 107.520],
    ["TopMetal1", 490.560, 137.760],
    ["TopMetal1", 490.560, 168.000],
    ["TopMetal1", 490.560, 198.240],
    ["TopMetal1", 490.560, 228.480],
    ["TopMetal1", 490.560, 258.720],
    ["TopMetal1", 490.560, 288.960],
    ["TopMetal1", 490.560, 319.200],
    ["TopMetal1", 490.560, 349.440],
    ["TopMetal1", 490.560, 379.680],
    ["TopMetal1", 490.560, 409.920],
    ["TopMetal1", 490.560, 440.160],
    ["TopMetal1", 490.560, 470.400],
    ["TopMetal1", 490.560, 500.640],
    ["TopMetal1", 490.560, 530.880],
    ["TopMetal1", 490.560, 561.120],
    ["TopMetal1", 490.560, 591.360],
    ["TopMetal1", 490.560, 621.600],
    ["TopMetal1", 490.560, 651.840],
    ["TopMetal1", 490.560, 682.080],
    ["TopMetal1", 490.560, 712.320],
    ["TopMetal1", 490.560, 742.560],
    ["TopMetal1", 490.560, 772.800],
    ["TopMetal1", 490.560, 803.040],
    ["TopMetal1", 490.560, 833.280],
    ["TopMetal1", 490.560, 863.520],
    ["TopMetal1", 490.560, 893.760],
    ["TopMetal1", 598.080, 16.800],
    ["TopMetal1", 598.080, 47.040],
    ["TopMetal1", 598.080, 77.280],
    ["TopMetal1", 598.080, 107.520],
    ["TopMetal1", 598.080, 137.760],
    ["TopMetal1", 598.080, 168.000],
    ["TopMetal1", 598.080, 198.240],
    ["TopMetal1", 598.080, 228.480],
    ["TopMetal1", 598.080, 258.720],
    ["TopMetal1", 598.080, 288.960],
    ["TopMetal1", 598.080, 319.200],
    ["TopMetal1", 598.080, 349.440],
    ["TopMetal1", 598.080, 379.680],
    ["TopMetal1", 598.080, 409.920],
    ["TopMetal1", 598.080, 440.160],
    ["TopMetal1", 598.080, 470.400],
    ["TopMetal1", 598.080, 500.640],
    ["TopMetal1", 598.080, 530.880],
    ["TopMetal1", 598.080, 561.120],
    ["TopMetal1", 598.080, 591.360],
    ["TopMetal1", 598.080, 621.600],
    ["TopMetal1", 598.080, 651.840],
    ["TopMetal1", 598.080, 682.080],
    ["TopMetal1", 598.080, 712.320],
    ["TopMetal1", 598.080, 742.560],
    ["TopMetal1", 598.080, 772.800],
    ["TopMetal1", 598.080, 803.040],
    ["TopMetal1", 598.080, 833.280],
    ["TopMetal1", 598.080, 863.520],
    ["TopMetal1", 598.080, 893.760],
    ["TopMetal1", 705.600, 16.800],
    ["TopMetal1", 705.600, 47.040],
    ["TopMetal1", 705.600, 77.280],
    ["TopMetal1", 705.600, 107.520],
    ["TopMetal1", 705.600, 137.760],
    ["TopMetal1", 705.600, 168.000],
    ["TopMetal1", 705.600, 198.240],
    ["TopMetal1", 705.600, 228.480],
    ["TopMetal1", 705.600, 258.720],
    ["TopMetal1", 705.600, 288.960],
    ["TopMetal1", 705.600, 319.200],
    ["TopMetal1", 705.600, 349.440],
    ["TopMetal1", 705.600, 379.680],
    ["TopMetal1", 705.600, 409.920],
    ["TopMetal1", 705.600, 440.160],
    ["TopMetal1", 705.600, 470.400],
    ["TopMetal1", 705.600, 500.640],
    ["TopMetal1", 705.600, 530.880],
    ["TopMetal1", 705.600, 561.120],
    ["TopMetal1", 705.600, 591.360],
    ["TopMetal1", 705.600, 621.600],
    ["TopMetal1", 705.600, 651.840],
    ["TopMetal1", 705.600, 682.080],
    ["TopMetal1", 705.600, 712.320],
    ["TopMetal1", 705.600, 742.560],
    ["TopMetal1", 705.600, 772.800],
    ["TopMetal1", 705.600, 803.040],
    ["TopMetal1", 705.600, 833.280],
    ["TopMetal1", 705.600, 863.520],
    ["TopMetal1", 705.600, 893.760],
    ["TopMetal1", 813.120, 16.800],
    ["TopMetal1", 813.120, 47.040],
    ["TopMetal1", 813.120, 77.280],
    ["TopMetal1", 813.120, 107.520],
    ["TopMetal1", 813.120, 137.760],
    ["TopMetal1", 813.120, 168.000],
    ["TopMetal1", 813.120, 198.240],
    ["TopMetal1", 813.120, 228.480],
    ["TopMetal1", 813.120, 258.720],
    ["TopMetal1", 813.120, 288.960],
    ["TopMetal1", 813.120, 319.200],
    ["TopMetal1", 813.120, 349.440],
    ["TopMetal1", 813.120, 379.680],
    ["TopMetal1", 813.120, 409.920],
    ["TopMetal1", 813.120, 440.160],
    ["TopMetal1", 813.120, 470.400],
    ["TopMetal1", 813.120, 500.640],
    ["TopMetal1", 813.120, 530.880],
    ["TopMetal1", 813.120, 561.120],
    ["TopMetal1", 813.120, 591.360],
    ["TopMetal1", 813.120, 621.600],
    ["TopMetal1", 813.120, 651.840],
    ["TopMetal1", 813.120, 682.080],
    ["TopMetal1", 813.120, 712.320],
    ["TopMetal1", 813.120, 742.560],
    ["TopMetal1", 813.120, 772.800],
    ["TopMetal1", 813.120, 803.040],
    ["TopMetal1", 813.120, 833.280],
    ["TopMetal1", 813.120, 863.520],
    ["TopMetal1", 813.120, 893.760],
    ["TopMetal1", 920.640, 16.800],
    ["TopMetal1", 920.640, 47.040],
    ["TopMetal1", 920.640, 77.280],
    ["TopMetal1", 920.640, 107.520],
    ["TopMetal1", 920.640, 137.760],
    ["TopMetal1", 920.640, 168.000],
    ["TopMetal1", 920.640, 198.240],
    ["TopMetal1", 920.640, 228.480],
    ["TopMetal1", 920.640, 258.720],
    ["TopMetal1", 920.640, 288.960],
    ["TopMetal1", 920.640, 319.200],
    ["TopMetal1", 920.640, 349.440],
    ["TopMetal1", 920.640, 379.680],
    ["TopMetal1", 920.640, 409.920],
    ["TopMetal1", 920.640, 440.160],
    ["TopMetal1", 920.640, 470.400],
    ["TopMetal1", 920.640, 500.640],
    ["TopMetal1", 920.640, 530.880],
    ["TopMetal1", 920.640, 561.120],
    ["TopMetal1", 920.640, 591.360],
    ["TopMetal1", 920.640, 621.600],
    ["TopMetal1", 920.640, 651.840],
    ["TopMetal1", 920.640, 682.080],
    ["TopMetal1", 920.640, 712.320],
    ["TopMetal1", 920.640, 742.560],
    ["TopMetal1", 920.640, 772.800],
    ["TopMetal1", 920.640, 803.040],
    ["TopMetal1", 920.640, 833.280],
    ["TopMetal1", 920.640, 863.520],
    ["TopMetal1", 920.640, 893.760],
    ["TopMetal1", 1028.160, 16.800],
    ["TopMetal1", 1028.160, 47.040],
    ["TopMetal1", 1028.160, 77.280],
    ["TopMetal1", 1028.160, 107.520],
    ["TopMetal1", 1028.160, 137.760],
    ["TopMetal1", 1028.160, 168.000],
    ["TopMetal1", 1028.160, 198.240],
    ["TopMetal1", 1028.160, 228.480],
    ["TopMetal1", 1028.160, 258.720],
    ["TopMetal1", 1028.160, 288.960],
    ["TopMetal1", 1028.160, 319.200],
    ["TopMetal1", 1028.160, 349.440],
    ["TopMetal1", 1028.160, 379.680],
    ["TopMetal1", 1028.160, 409.920],
    ["TopMetal1", 1028.160, 440.160],
    ["TopMetal1", 1028.160, 470.400],
    ["TopMetal1", 1028.160, 500.640],
    ["TopMetal1", 1028.160, 530.880],
    ["TopMetal1", 1028.160, 561.120],
    ["TopMetal1", 1028.160, 591.360],
    ["TopMetal1", 1028.160, 621.600],
    ["TopMetal1", 1028.160, 651.840],
    ["TopMetal1", 1028.160, 682.080],
    ["TopMetal1", 1028.160, 712.320],
    ["TopMetal1", 1028.160, 742.560],
    ["TopMetal1", 1028.160, 772.800],
    ["TopMetal1", 1028.160, 803.040],
    ["TopMetal1", 1028.160, 833.280],
    ["TopMetal1", 1028.160, 863.520],
    ["TopMetal1", 1028.160, 893.760],
    ["TopMetal1", 1135.680, 16.800],
    ["TopMetal1", 1135.680, 47.040],
    ["TopMetal1", 1135.680, 77.280],
    ["TopMetal1", 1135.680, 107.520],
    ["TopMetal1", 1135.680, 137.760],
    ["TopMetal1", 1135.680, 168.000],
    ["TopMetal1", 1135.680, 198.240],
    ["TopMetal1", 1135.680, 228.480],
    ["TopMetal1", 1135.680, 258.720],
    ["TopMetal1", 1135.680, 288.960],
    ["TopMetal1", 1135.680, 319.200],
    ["TopMetal1", 1135.680, 349.440],
    ["TopMetal1", 1135.680, 379.680],
    ["TopMetal1", 1135.680, 409.920],
    ["TopMetal1", 1135.680, 440.160],
    ["TopMetal1", 1135.680, 470.400],
    ["TopMetal1", 1135.680, 500.640],
    ["TopMetal1", 1135.680, 530.880],
    ["TopMetal1", 1135.680, 561.120],
    ["TopMetal1", 1135.680, 591.360],
    ["TopMetal1", 1135.680, 621.600],
    ["TopMetal1", 1135.680, 651.840],
    ["TopMetal1", 1135.680, 682.080],
    ["TopMetal1", 1135.680, 712.320],
    ["TopMetal1", 1135.680, 742.560],
    ["TopMetal1", 1135.680, 772.800],
    ["TopMetal1", 1135.680, 803.040],
    ["TopMetal1", 1135.680, 833.280],
    ["TopMetal1", 1135.680, 863.520],
    ["TopMetal1", 1135.680, 893.760],
    ["TopMetal1", 1243.200, 16.800],
    ["TopMetal1", 1243.200, 47.040],
    ["TopMetal1", 1243.200, 77.280],
    ["TopMetal1", 1243.200, 107.520],
    ["TopMetal1", 1243.200, 137.760],
    ["TopMetal1", 1243.200, 168.000],
    ["TopMetal1", 1243.200, 198.240],
    ["TopMetal1", 1243.200, 228.480],
    ["TopMetal1", 1243.200, 258.720],
    ["TopMetal1", 1243.200, 288.960],
    ["TopMetal1", 1243.200, 319.200],
    ["TopMetal1", 1243.200, 349.440],
    ["TopMetal1", 1243.200, 379.680],
    ["TopMetal1", 1243.200, 409.920],
    ["TopMetal1", 1243.200, 440.160],
    ["TopMetal1", 1243.200, 470.400],
    ["TopMetal1", 1243.200, 500.640],
    ["TopMetal1", 1243.200, 530.880],
    ["TopMetal1", 1243.200, 561.120],
    ["TopMetal1", 1243.200, 591.360],
    ["TopMetal1", 1243.200, 621.600],
    ["TopMetal1", 1243.200, 651.840],
    ["TopMetal1", 1243.200, 682.080],
    ["TopMetal1", 1243.200, 712.320],
    ["TopMetal1", 1243.200, 742.560],
    ["TopMetal1", 1243.200, 772.800],
    ["TopMetal1", 1243.200, 803.040],
    ["TopMetal1", 1243.200, 833.280],
    ["TopMetal1", 1243.200, 863.520],
    ["TopMetal1", 1243.200, 893.760],
    ["TopMetal1", 1350.720, 16.800],
    ["TopMetal1", 1350.720, 47.040],
    ["TopMetal1", 1350.720, 77.280],
    ["TopMetal1", 1350.720, 107.520],
    ["TopMetal1", 1350.720, 137.760],
    ["TopMetal1", 1350.720, 168.000],
    ["TopMetal1", 1350.720, 198.240],
    ["TopMetal1", 1350.720, 228.480],
    ["TopMetal1", 1350.720, 258.720],
    ["TopMetal1", 1350.720, 288.960],
    ["TopMetal1", 1350.720, 319.200],
    ["TopMetal1", 1350.720, 349.440],
    ["TopMetal1", 1350.720, 379.680],
    ["TopMetal1", 1350.720, 409.920],
    ["TopMetal1", 1350.720, 440.160],
    ["TopMetal1", 1350.720, 470.400],
    ["TopMetal1", 1350.720, 500.640],
    ["TopMetal1", 1350.720, 530.880],
    ["TopMetal1", 1350.720, 561.120],
    ["TopMetal1", 1350.720, 591.360],
    ["TopMetal1", 1350.720, 621.600],
    ["TopMetal1", 1350.720, 651.840],
    ["TopMetal1", 1350.720, 682.080],
    ["TopMetal1", 1350.720, 712.320],
    ["TopMetal1", 1350.720, 742.560],
    ["TopMetal1", 1350.720, 772.800],
    ["TopMetal1", 1350.720, 803.040],
    ["TopMetal1", 1350.720, 833.280],
    ["TopMetal1", 1350.720, 863.520],
    ["TopMetal1", 1350.720, 893.760],
]
sources.VSS = [
    ["TopMetal1", 6.720, 1.730],
    ["TopMetal1", 6.720, 31.920],
    ["TopMetal1", 6.720, 62.160],
    ["TopMetal1", 6.720, 92.400],
    ["TopMetal1", 6.720, 122.640],
    ["TopMetal1", 6.720, 152.880],
    ["TopMetal1", 6.720, 183.120],
    ["TopMetal1", 6.720, 213.360],
    ["TopMetal1", 6.720, 243.600],
    ["TopMetal1", 6.720, 273.840],
    ["TopMetal1", 6.720, 304.080],
    ["TopMetal1", 6.720, 334.320],
    ["TopMetal1", 6.720, 364.560],
    ["TopMetal1", 6.720, 394.800],
    ["TopMetal1", 6.720, 425.040],
    ["TopMetal1", 6.720, 455.280],
    ["TopMetal1", 6.720, 485.520],
    ["TopMetal1", 6.720, 515.760],
    ["TopMetal1", 6.720, 546.000],
    ["TopMetal1", 6.720, 576.240],
    ["TopMetal1", 6.720, 606.480],
    ["TopMetal1", 6.720, 636.720],
    ["TopMetal1", 6.720, 666.960],
    ["TopMetal1", 6.720, 697.200],
    ["TopMetal1", 6.720, 727.440],
    ["TopMetal1", 6.720, 757.680],
    ["TopMetal1", 6.720, 787.920],
    ["TopMetal1", 6.720, 818.160],
    ["TopMetal1", 6.720, 848.400],
    ["TopMetal1", 6.720, 878.640],
    ["TopMetal1", 114.240, 1.730],
    ["TopMetal1", 114.240, 31.920],
    ["TopMetal1", 114.240, 62.160],
    ["TopMetal1", 114.240, 92.400],
    ["TopMetal1", 114.240, 122.640],
    ["TopMetal1", 114.240, 152.880],
    ["TopMetal1", 114.240, 183.120],
    ["TopMetal1", 114.240, 213.360],
    ["TopMetal1", 114.240, 243.600],
    ["TopMetal1", 114.240, 273.840],
    ["TopMetal1", 114.240, 304.080],
    ["TopMetal1", 114.240, 334.320],
    ["TopMetal1", 114.240, 364.560],
    ["TopMetal1", 114.240, 394.800],
    ["TopMetal1", 114.240, 425.040],
    ["TopMetal1", 114.240, 455.280],
    ["TopMetal1", 114.240, 485.520],
    ["TopMetal1", 114.240, 515.760],
    ["TopMetal1", 114.240, 546.000],
    ["TopMetal1", 114.240, 576.240],
    ["TopMetal1", 114.240, 606.480],
    ["TopMetal1", 114.240, 636.720],
    ["TopMetal1", 114.240, 666.960],
    ["TopMetal1", 114.240, 697.200],
    ["TopMetal1", 114.240, 727.440],
    ["TopMetal1", 114.240, 757.680],
    ["TopMetal1", 114.240, 787.920],
    ["TopMetal1", 114.240, 818.160],
    ["TopMetal1", 114.240, 848.400],
    ["TopMetal1", 114.240, 878.640],
    ["TopMetal1", 221.760, 1.730],
    ["TopMetal1", 221.760, 31.920],
    ["TopMetal1", 221.760, 62.160],
    ["TopMetal1", 221.760, 92.400],
    ["TopMetal1", 221.760, 122.640],
    ["TopMetal1", 221.760, 152.880],
    ["TopMetal1", 221.760, 183.120],
    ["TopMetal1", 221.760, 213.360],
    ["TopMetal1", 221.760, 243.600],
    ["TopMetal1", 221.760, 273.840],
    ["TopMetal1", 221.760, 304.080],
    ["TopMetal1", 221.760, 334.320],
    ["TopMetal1", 221.760, 364.560],
    ["TopMetal1", 221.760, 394.800],
    ["TopMetal1", 221.760, 425.040],
    ["TopMetal1", 221.760, 455.280],
    ["TopMetal1", 221.760, 485.520],
    ["TopMetal1", 221.760, 515.760],
    ["TopMetal1", 221.760, 546.000],
    ["TopMetal1", 221.760, 576.240],
    ["TopMetal1", 221.760, 606.480],
    ["TopMetal1", 221.760, 636.720],
    ["TopMetal1", 221.760, 666.960],
    ["TopMetal1", 221.760, 697.200],
    ["TopMetal1", 221.760, 727.440],
    ["TopMetal1", 221.760, 757.680],
    ["TopMetal1", 221.760, 787.920],
    ["TopMetal1", 221.760, 818.160],
    ["TopMetal1", 221.760, 848.400],
    ["TopMetal1", 221.760, 878.640],
    ["TopMetal1", 329.280, 1.730],
    ["TopMetal1", 329.280, 31.920],
    ["TopMetal1", 329.280, 62.160],
    ["TopMetal1", 329.280, 92.400],
    ["TopMetal1", 329.280, 122.640],
    ["TopMetal1", 329.280, 152.880],
    ["TopMetal1", 329.280, 183.120],
    ["TopMetal1", 329.280, 213.360],
    ["TopMetal1", 329.280, 243.600],
    ["TopMetal1", 329.280, 273.840],
    ["TopMetal1", 329.280, 304.080],
    ["TopMetal1", 329.280, 334.320],
    ["TopMetal1", 329.280, 364.560],
    ["TopMetal1", 329.280, 394.800],
    ["TopMetal1", 329.280, 425.040],
    ["TopMetal1", 329.280, 455.280],
    ["TopMetal1", 329.280, 485.520],
    ["TopMetal1", 329.280, 515.760],
    ["TopMetal1", 329.280, 546.000],
    ["TopMetal1", 329.280, 576.240],
    ["TopMetal1", 329.280, 606.480],
    ["TopMetal1", 329.280, 636.720],
    ["TopMetal1", 329.280, 666.960],
    ["TopMetal1", 329.280, 697.200],
    ["TopMetal1", 329.280, 727.440],
    ["TopMetal1", 329.280, 757.680],
    ["TopMetal1", 329.280, 787.920],
    ["TopMetal1", 329.280, 818.160],
    ["TopMetal1", 329.280, 848.400],
    ["TopMetal1", 329.280, 878.640],
    ["TopMetal1", 436.800, 1.730],
    ["TopMetal1", 436.800, 31.920],
    ["TopMetal1", 436.800, 62.160],
    ["TopMetal1", 436.800, 92.400],
    ["TopMetal1", 436.800, 122.640],
    ["TopMetal1", 436.800, 152.880],
    ["TopMetal1", 436.800, 183.120],
    ["TopMetal1", 436.800, 213.360],
    ["TopMetal1", 436.800, 243.600],
    ["TopMetal1", 436.800, 273.840],
    ["TopMetal1", 436.800, 304.080],
    ["TopMetal1", 436.800, 334.320],
    ["TopMetal1", 436.800, 364.560],
    ["TopMetal1", 436.800, 394.800],
    ["TopMetal1", 436.800, 425.040],
    ["TopMetal1", 436.800, 455.280],
    ["TopMetal1", 436.800, 485.520],
    ["TopMetal1", 436.800, 515.760],
    ["TopMetal1", 436.800, 546.000],
    ["TopMetal1", 436.800, 576.240],
    ["TopMetal1", 436.800, 606.480],
    ["TopMetal1", 436.800, 636.720],
    ["TopMetal1", 436.800, 666.960],
    ["TopMetal1", 436.800, 697.200],
    ["TopMetal1", 436.800, 727.440],
    ["TopMetal1", 436.800, 757.680],
    ["TopMetal1", 436.800, 787.920],
    ["TopMetal1", 436.800, 818.160],
    ["TopMetal1", 436.800, 848.400],
    ["TopMetal1", 436.800, 878.640],
    ["TopMetal1", 544.320, 1.730],
    ["TopMetal1", 544.320, 31.920],
    ["TopMetal1", 544.320, 62.160],
    ["TopMetal1", 544.320, 92.400],
    ["TopMetal1", 544.320, 122.640],
    ["TopMetal1", 544.320, 152.880],
    ["TopMetal1", 544.320, 183.120],
    ["TopMetal1", 544.320, 213.360],
    ["TopMetal1", 544.320, 243.600],
    ["TopMetal1", 544.320, 273.840],
    ["TopMetal1", 544.320, 304.080],
    ["TopMetal1", 544.320, 334.320],
    ["TopMetal1", 544.320, 364.560],
    ["TopMetal1", 544.320, 394.800],
    ["TopMetal1", 544.320, 425.040],
    ["TopMetal1", 544.320, 455.280],
    ["TopMetal1", 544.320, 485.520],
    ["TopMetal1", 544.320, 515.760],
    ["TopMetal1", 544.320, 546.000],
    ["TopMetal1", 544.320, 576.240],
    ["TopMetal1", 544.320, 606.480],
    ["TopMetal1", 544.320, 636.720],
    ["TopMetal1", 544.320, 666.960],
    ["TopMetal1", 544.320, 697.200],
    ["TopMetal1", 544.320, 727.440],
    ["TopMetal1", 544.320, 757.680],
    ["TopMetal1", 544.320, 787.920],
    ["TopMetal1", 544.320, 818.160],
    ["TopMetal1", 544.320, 848.400],
    ["TopMetal1", 544.320, 878.640],
    ["TopMetal1", 651.840, 1.730],
    ["TopMetal1", 651.840, 31.920],
    ["TopMetal1", 651.840, 62.160],
    ["TopMetal1", 651.840, 92.400],
    ["TopMetal1", 651.840, 122.640],
    ["TopMetal1", 651.840, 152.880],
    ["TopMetal1", 651.840, 183.120],
    ["TopMetal1", 651.840, 213.360],
    ["TopMetal1", 651.840, 243.600],
    ["TopMetal1", 651.840, 273.840],
    ["TopMetal1", 651.840, 304.080],
    ["TopMetal1", 651.840, 334.320],
    ["TopMetal1", 651.840, 364.560],
    ["TopMetal1", 651.840, 394.800],
    ["TopMetal1", 651.840, 425.040],
    ["TopMetal1", 651.840, 455.280],
    ["TopMetal1", 651.840, 485.520],
    ["TopMetal1", 651.840, 515.760],
    ["TopMetal1", 651.840, 546.000],
    ["TopMetal1", 651.840, 576.240],
    ["TopMetal1", 651.840, 606.480],
    ["TopMetal1", 651.840, 636.720],
    ["TopMetal1", 651.840, 666.960],
    ["TopMetal1", 651.840, 697.200],
    ["TopMetal1", 651.840, 727.440],
    ["TopMetal1", 651.840, 757.680],
    ["TopMetal1", 651.840, 787.920],
    ["TopMetal1", 651.840, 818.160],
    ["TopMetal1", 651.840, 848.400],
    ["TopMetal1", 651.840, 878.640],
    ["TopMetal1", 759.360, 1.730],
    ["TopMetal1", 759.360, 31.920],
    ["TopMetal1", 759.360, 62.160],
    ["TopMetal1", 759.360, 92.400],
    ["TopMetal1", 759.360, 122.640],
    ["TopMetal1", 759.360, 152.880],
    ["TopMetal1", 759.360, 183.120],
    ["TopMetal1", 759.360, 213.360],
    ["TopMetal1", 759.360, 243.600],
    ["TopMetal1", 759.360, 273.840],
    ["TopMetal1", 759.360, 304.080],
    ["TopMetal1", 759.360, 334.320],
    ["TopMetal1", 759.360, 364.560],
    ["TopMetal1", 759.360, 394.800],
    ["TopMetal1", 759.360, 425.040],
    ["TopMetal1", 759.360, 455.280],
    ["TopMetal1", 759.360, 485.520],
    ["TopMetal1", 759.360, 515.760],
    ["TopMetal1", 759.360, 546.000],
    ["TopMetal1", 759.360, 576.240],
    ["TopMetal1", 759.360, 606.480],
    ["TopMetal1", 759.360, 636.720],
    ["TopMetal1", 759.360, 666.960],
    ["TopMetal1", 759.360, 697.200],
    ["TopMetal1", 759.360, 727.440],
    ["TopMetal1", 759.360, 757.680],
    ["TopMetal1", 759.360, 787.920],
    ["TopMetal1", 759.360, 818.160],
    ["TopMetal1", 759.360, 848.400],
    ["TopMetal1", 759.360, 878.640],
    ["TopMetal1", 866.880, 1.680],
    ["TopMetal1", 866.880, 31.920],
    ["TopMetal1", 866.880, 62.160],
    ["TopMetal1", 866.880, 92.400],
    ["TopMetal1", 866.880, 122.640],
    ["TopMetal1", 866.880, 152.880],
    ["TopMetal1", 866.880, 183.120],
    ["TopMetal1", 866.880, 213.360],
    ["TopMetal1", 866.880, 243.600],
    ["TopMetal1", 866.880, 273.840],
    ["TopMetal1", 866.880, 304.080],
    ["TopMetal1", 866.880, 334.320],
    ["TopMetal1", 866.880, 364.560],
    ["TopMetal1", 866.880, 394.800],
    ["TopMetal1", 866.880, 425.040],
    ["TopMetal1", 866.880, 455.280],
    ["TopMetal1", 866.880, 485.520],
    ["TopMetal1", 866.880, 515.760],
    ["TopMetal1", 866.880, 546.000],
    ["TopMetal1", 866.880, 576.240],
    ["TopMetal1", 866.880, 606.480],
    ["TopMetal1", 866.880, 636.720],
    ["TopMetal1", 866.880, 666.960],
    ["TopMetal1", 866.880, 697.200],
    ["TopMetal1", 866.880, 727.440],
    ["TopMetal1", 866.880, 757.680],
    ["TopMetal1", 866.880, 787.920],
    ["TopMetal1", 866.880, 818.160],
    ["TopMetal1", 866.880, 848.400],
    ["TopMetal1", 866.880, 878.640],
    ["TopMetal1", 974.400, 1.680],
    ["TopMetal1", 974.400, 31.920],
    ["TopMetal1", 974.400, 62.160],
    ["TopMetal1", 974.400, 92.400],
    ["TopMetal1", 974.400, 122.640],
    ["TopMetal1", 974.400, 152.880],
    ["TopMetal1", 974.400, 183.120],
    ["TopMetal1", 974.400, 213.360],
    ["TopMetal1", 974.400, 243.600],
    ["TopMetal1", 974.400, 273.840],
    ["TopMetal1", 974.400, 304.080],
    ["TopMetal1", 974.400, 334.320],
    ["TopMetal1", 974.400, 364.560],
    ["TopMetal1", 974.400, 394.800],
    ["TopMetal1", 974.400, 425.040],
    ["TopMetal1", 974.400, 455.280],
    ["TopMetal1", 974.400, 485.520],
    ["TopMetal1", 974.400, 515.760],
    ["TopMetal1", 974.400, 546.000],
    ["TopMetal1", 974.400, 576.240],
    ["TopMetal1", 974.400, 606.480],
    ["TopMetal1", 974.400, 636.720],
    ["TopMetal1", 974.400, 666.960],
    ["TopMetal1", 974.400, 697.200],
    ["TopMetal1", 974.400, 727.440],
    ["TopMetal1", 974.400, 757.680],
    ["TopMetal1", 974.400, 787.920],
    ["TopMetal1", 974.400, 818.160],
    ["TopMetal1", 974.400, 848.400],
    ["TopMetal1", 974.400, 878.640],
    ["TopMetal1", 1081.920, 1.680],
    ["TopMetal1", 1081.920, 31.920],
    ["TopMetal1", 1081.920, 62.160],
    ["TopMetal1", 1081.920, 92.400],
    ["TopMetal1", 1081.920, 122.640],
    ["TopMetal1", 1081.920, 152.880],
    ["TopMetal1", 1081.920, 183.120],
    ["TopMetal1", 1081.920, 213.360],
    ["TopMetal1", 1081.920, 243.600],
    ["TopMetal1", 1081.920, 273.840],
    ["TopMetal1", 1081.920, 304.080],
    ["TopMetal1", 1081.920, 334.320],
    ["TopMetal1", 1081.920, 364.560],
    ["TopMetal1", 1081.920, 394.800],
    ["TopMetal1", 1081.920, 425.040],
    ["TopMetal1", 1081.920, 455.280],
    ["TopMetal1", 1081.920, 485.520],
    ["TopMetal1", 1081.920, 515.760],
    ["TopMetal1", 1081.920, 546.000],
    ["TopMetal1", 1081.920, 576.240],
    ["TopMetal1", 1081.920, 606.480],
    ["TopMetal1", 1081.920, 636.720],
    ["TopMetal1", 1081.920, 666.960],
    ["TopMetal1", 1081.920, 697.200],
    ["TopMetal1", 1081.920, 727.440],
    ["TopMetal1", 1081.920, 757.680],
    ["TopMetal1", 1081.920, 787.920],
    ["TopMetal1", 1081.920, 818.160],
    ["TopMetal1", 1081.920, 848.400],
    ["TopMetal1", 1081.920, 878.640],
    ["TopMetal1", 1189.440, 1.680],
    ["TopMetal1", 1189.440, 31.920],
    ["TopMetal1", 1189.440, 62.160],
    ["TopMetal1", 1189.440, 92.400],
    ["TopMetal1", 1189.440, 122.640],
    ["TopMetal1", 1189.440, 152.880],
    ["TopMetal1", 1189.440, 183.120],
    ["TopMetal1", 1189.440, 213.360],
    ["TopMetal1", 1189.440, 243.600],
    ["TopMetal1", 1189.440, 273.840],
    ["TopMetal1", 1189.440, 304.080],
    ["TopMetal1", 1189.440, 334.320],
    ["TopMetal1", 1189.440, 364.560],
    ["TopMetal1", 1189.440, 394.800],
    ["TopMetal1", 1189.440, 425.040],
    ["TopMetal1", 1189.440, 455.280],
    ["TopMetal1", 1189.440, 485.520],
    ["TopMetal1", 1189.440, 515.760],
    ["TopMetal1", 1189.440, 546.000],
    ["TopMetal1", 1189.440, 576.240],
    ["TopMetal1", 1189.440, 606.480],
    ["TopMetal1", 1189.440, 636.720],
    ["TopMetal1", 1189.440, 666.960],
    ["TopMetal1", 1189.440, 697.200],
    ["TopMetal1", 1189.440, 727.440],
    ["TopMetal1", 1189.440, 757.680],
    ["TopMetal1", 1189.440, 787.920],
    ["TopMetal1", 1189.440, 818.160],
    ["TopMetal1", 1189.440, 848.400],
    ["TopMetal1", 1189.440, 878.640],
    ["TopMetal1", 1296.960, 1.680],
    ["TopMetal1", 1296.960, 31.920],
    ["TopMetal1", 1296.960, 62.160],
    ["TopMetal1", 1296.960, 92.400],
    ["TopMetal1", 1296.960, 122.640],
    ["TopMetal1", 1296.960, 152.880],
    ["TopMetal1", 1296.960, 183.120],
    ["TopMetal1", 1296.960, 213.360],
    ["TopMetal1", 1296.960, 243.600],
    ["TopMetal1", 1296.960, 273.840],
    ["TopMetal1", 1296.960, 304.080],
    ["TopMetal1", 1296.960, 334.320],
    ["TopMetal1", 1296.960, 364.560],
    ["TopMetal1", 1296.960, 394.800],
    ["TopMetal1", 1296.960, 425.040],
    ["TopMetal1", 1296.960, 455.280],
    ["TopMetal1", 1296.960, 485.520],
    ["TopMetal1", 1296.960, 515.760],
    ["TopMetal1", 1296.960, 546.000],
    ["TopMetal1", 1296.960, 576.240],
    ["TopMetal1", 1296.960, 606.480],
    ["TopMetal1", 1296.960, 636.720],
    ["TopMetal1", 1296.960, 666.960],
    ["TopMetal1", 1296.960, 697.200],
    ["TopMetal1", 1296.960, 727.440],
    ["TopMetal1", 1296.960, 757.680],
    ["TopMetal1", 1296.960, 787.920],
    ["TopMetal1", 1296.960, 818.160],
    ["TopMetal1", 1296.960, 848.400],
    ["TopMetal1", 1296.960, 878.640],
    ["TopMetal1", 1404.480, 1.680],
    ["TopMetal1", 1404.480, 31.920],
    ["TopMetal1", 1404.480, 62.160],
    ["TopMetal1", 1404.480, 92.400],
    ["TopMetal1", 1404.480, 122.640],
    ["TopMetal1", 1404.480, 152.880],
    ["TopMetal1", 1404.480, 183.120],
    ["TopMetal1", 1404.480, 213.360],
    ["TopMetal1", 1404.480, 243.600],
    ["TopMetal1", 1404.480, 273.840],
    ["TopMetal1", 1404.480, 304.080],
    ["TopMetal1", 1404.480, 334.320],
    ["TopMetal1", 1404.480, 364.560],
    ["TopMetal1", 1404.480, 394.800],
    ["TopMetal1", 1404.480, 425.040],
    ["TopMetal1", 1404.480, 455.280],
    ["TopMetal1", 1404.480, 485.520],
    ["TopMetal1", 1404.480, 515.760],
    ["TopMetal1", 1404.480, 546.000],
    ["TopMetal1", 1404.480, 576.240],
    ["TopMetal1", 1404.480, 606.480],
    ["TopMetal1", 1404.480, 636.720],
    ["TopMetal1", 1404.480, 666.960],
    ["TopMetal1", 1404.480, 697.200],
    ["TopMetal1", 1404.480, 727.440],
    ["TopMetal1", 1404.480, 757.680],
    ["TopMetal1", 1404.480, 787.920],
    ["TopMetal1", 1404.480, 818.160],
    ["TopMetal1", 1404.480, 848.400],
    ["TopMetal1", 1404.480, 878.640],
]
