00000000
000004b0
00000021
