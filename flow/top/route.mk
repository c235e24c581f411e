# qrd_top routing settings
