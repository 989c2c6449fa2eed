# scan_en low through load_unload
/"load_unload"/,/Shift/s/"scan_en" = 1;/"scan_en" = 0;/
