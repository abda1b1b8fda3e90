VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO case_cluster
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 10.800 BY 10.800 ;
  SYMMETRY X Y ;
  SITE asap7sc7p5t ;
END case_cluster

END LIBRARY
