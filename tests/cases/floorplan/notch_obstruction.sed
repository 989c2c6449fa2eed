# the Metal3 obstruction of the notch carried 2 um into the leg
/- LAYER Metal3 / s/RECT ( 0 0 ) ( \([0-9]*\) \([0-9]*\) )/RECT ( 0 0 ) ( 1100240 \2 )/
