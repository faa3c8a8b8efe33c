# Slice partition, implementation constraints

# clock, ports, variation and test controls
source [file join [file dirname [info script]] views.sdc]

# port drivers
source [file join [file dirname [info script]] drivers.sdc]
