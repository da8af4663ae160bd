# coupling fixes
