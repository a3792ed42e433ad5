# Sizes for the stepping comparison's small cases (tests/cases/steppings_*.def);
# made up for the test, of no kit
VERSION 5.8 ;
MACRO mcc_slice
  CLASS BLOCK ;
  SIZE 5.0 BY 4.0 ;
END mcc_slice
MACRO small_cell
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
END small_cell
END LIBRARY
