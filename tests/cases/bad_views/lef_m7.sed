# The M7 obstruction widened over the first reserved stripe, and its third piece cut short
/^    LAYER M7 ;$/,/^    LAYER M8 ;$/s/RECT  12\.784 0\.000/RECT  6.000 0.000/
/^    LAYER M7 ;$/,/^    LAYER M8 ;$/s/RECT  31\.984 0\.000 44\.784 158\.220/RECT  31.984 0.000 44.784 100.000/
