# Over the whole slice at once the check passed 18 GB and was stopped. In
# tiles of a quarter of the side, on two threads, it stays near 5 GB.
set tile_size 45.0
set check_threads 2
set tile_margin 1.0
