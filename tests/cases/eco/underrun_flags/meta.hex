00000000
00000c80
00000021
