00000000
00000c00
00000021
