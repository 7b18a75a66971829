# Move the first pin of the placed abstract, as in a partition whose
# pins changed after the top was placed.
0,/^ *RECT /s/RECT  \([0-9.]*\) /RECT  1\1 /
