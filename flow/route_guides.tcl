# The global route's guides, and a DEF of the same database, for the
# elbow's congestion and density maps.
read_db $::env(DATABASE)
write_guides $::env(GUIDES)
write_def $::env(DEF)
