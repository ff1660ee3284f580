# The M7 obstruction widened over the first reserved stripe
/^    LAYER M7 ;$/,/^    LAYER M8 ;$/s/RECT  12\.784 0\.000/RECT  6.000 0.000/
