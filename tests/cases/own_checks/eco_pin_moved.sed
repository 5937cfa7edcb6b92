# Moves the pin bc_config one M5 track (48 nm) east.
/^  PIN bc_config$/,/^  END bc_config$/s/RECT  44.928 0 44.952 0.084 ;/RECT  44.976 0 45 0.084 ;/
