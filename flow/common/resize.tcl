# Supplies of repair buffers

global_connect
