# Turn the first buffer macro that faces west (MX, DEF FS) to R180, so that
# its pins face away from its channel
0,/^\( *- [^ ]* fakeram7_256x256 + FIXED ( [0-9]* [0-9]* )\) FS ;$/s//\1 S ;/
