# Metal3 obstructed over the whole bounding box, as the abstract has it
/^    LAYER Metal3 ;$/a\      RECT 0 0 2196.48 1466.64 ;
