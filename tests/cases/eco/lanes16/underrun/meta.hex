00000000
00000e10
00000021
