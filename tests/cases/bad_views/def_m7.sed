# A signal wire on M7 inside the first reserved stripe (6.384 to 12.784 um)
0,/^      NEW M7 (/s/^\(      NEW M7 (.*\)$/\1\n      NEW M7 ( 9000 20000 ) ( * 30000 )/
