/^COMPONENTS [0-9]* ;/a\
    - extra_macro_0 fakeram7_256x256 + PLACED ( 0 0 ) N ;\
    - extra_macro_1 fakeram7_256x256 + PLACED ( 0 0 ) N ;
