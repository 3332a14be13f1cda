# Moves VDD from M9 to M8 and closes M9 over the whole block.
/^  PIN VDD$/,/^  END VDD$/s/LAYER M9 ;/LAYER M8 ;/
/^  OBS$/a\
    LAYER M9 ;\
     RECT  0 0 154.332 103.68 ;
