strash
dch -f
map -D {D}
topo
buffer -p
upsize {D}
dnsize {D}
stime -p
