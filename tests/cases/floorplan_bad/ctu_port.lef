# Outline of the port partition for the top's pin case.
VERSION 5.8 ;
MACRO ctu_port
  CLASS BLOCK ;
  SIZE 103.95 BY 98.28 ;
END ctu_port
END LIBRARY
