# Placed database to DEF

read_db $::env(XBAR_PICTURE_DB)
write_def $::env(XBAR_PICTURE_DEF)
