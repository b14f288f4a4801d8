# Placed database to DEF for the layout picture

read_db $::env(PICTURE_ODB)
write_def $::env(PICTURE_DEF)
