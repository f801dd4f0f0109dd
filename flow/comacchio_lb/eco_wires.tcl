set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

#set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

-set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

#set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

,set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

gset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

:set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

#set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

'set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

vset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

,set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

yset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

zset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

#set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

'set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

vset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

#set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

gset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

bset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

kset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

,set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

gset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

1set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

0set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

bset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

,set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

#set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

.set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

3set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

gset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

4set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

(set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

1set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

4set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

6set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

1set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

6set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

7set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

,set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

#set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

1set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

6set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

7set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

.set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

5set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

)set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

.set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

6set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

7set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

vset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

bset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

0set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

.set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

6set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

#set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

4set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

5set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

'set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

.set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

#set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

gset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

vset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

vset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

,set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

#set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

5set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

0set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

(set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

bset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

yset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

#set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

.set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

,set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

#set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

)set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

,set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

gset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

gset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

bset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

yset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

6set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

7set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

yset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

,set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

#set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

vset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

yset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

,set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

yset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

yset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

.set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

#set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

,set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

,set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

#set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

(set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

)set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

:set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

vset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

yset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

xset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

gset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

kset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

,set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

#set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

bset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

gset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

zset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

,set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

.set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

$set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

:set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

:set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

vset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

(set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

)set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

/set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

/set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

bset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

.set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

$set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

:set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

:set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

vset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

(set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

)set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

/set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

$set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

:set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

:set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

vset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

(set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Vset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

)set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

/set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

.set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

bset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

$set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

:set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

:set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

vset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

(set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

)set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

/set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

6set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

.set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

bset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

$set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

:set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

:set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

vset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

(set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

)set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

/set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

$set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

:set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

:set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

vset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

(set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Vset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

)set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

/set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

.set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

bset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

kset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

[set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

:set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

:set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

gset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

bset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

bset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

kset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

]set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

$set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

:set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

:set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

vset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

(set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

)set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

/set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

{set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

}set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

[set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

$set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

/set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

.set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

xset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

]set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

[set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

[set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

gset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

[set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

$set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

]set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

]set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

"set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

\set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

"set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

]set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

{set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

{set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

*set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

}set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

$set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

}set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

$set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

#set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

-set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

#set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

-set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

xset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

.set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

;set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

#set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

gset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

.set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

xset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

:set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

#set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

'set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

(set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

.set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

)set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

.set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

:set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

:set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

kset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

bset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

1set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

$set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

:set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

:set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

vset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

(set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

)set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

gset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

kset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

[set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

kset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

]set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

$set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

:set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

:set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

vset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

(set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

)set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

$set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

:set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

:set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

vset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

(set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

)set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

/set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

.set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

-set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

$set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

:set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

:set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

vset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

(set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

)set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

/set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

6set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

bset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

.set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

"set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

:set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

-set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

bset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

"set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

kset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

-set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

-set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

gset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

1set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

[set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

kset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

]set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

gset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

-set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

-set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

gset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

1set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

0set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

"set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

:set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

-set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

"set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

kset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

-set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

-set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

gset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

1set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

[set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

$set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

]set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

{set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

}set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

$set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

{set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

"set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

:set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

bset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

[set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

$set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

gset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

]set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

[set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

[set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

$set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

gset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

]set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

gset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

]set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

"set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

[set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

$set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

gset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

]set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

{set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

[set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

$set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

gset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

]set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

{set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

$set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

qset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

"set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

"set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

|set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

|set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

[set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

$set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

]set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

}set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

[set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

$set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

gset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

]set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

1set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

}set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

}set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

"set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

:set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

[set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

gset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

$set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

]set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

bset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

[set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

zset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

$set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

]set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

"set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

#set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

{set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

yset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

}set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

$set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

{set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

[set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

$set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

bset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

kset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

$set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

]set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

{set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

$set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

qset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

"set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

"set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

|set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

|set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

[set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

$set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

gset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

gset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

yset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

]set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

qset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

"set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Kset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

"set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

|set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

|set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

[set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

$set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

gset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

]set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

qset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

"set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

"set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

}set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

"set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

:set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

$set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

(set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

$set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

yset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

)set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

"set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

bset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

:set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

:set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

bset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

yset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

[set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

$set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

gset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

]set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

}set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

[set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

]set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

pset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

"set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

:set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

[set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

gset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

$set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

]set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

gset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

6set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

7set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

"set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

#set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

bset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

'set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

6set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

7set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

(set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

kset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

'set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

gset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

#set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

;set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

kset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

hset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

)set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

$set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

6set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

-set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

7set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

6set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

-set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Mset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

7set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

bset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

$set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

:set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

:set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

vset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

(set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

)set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

/set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

6set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

.set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

bset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

#set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

fset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

aset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

cset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

bset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

 set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

$set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

:set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

:set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

nset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

vset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

(set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Uset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Lset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Tset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

Rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

)set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

/set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

6set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

_set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

wset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

iset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

rset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

eset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

sset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

.set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

oset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

dset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

bset added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"


set added [place_new_cells $statuses]
foreach inst $added { puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]" }
puts "WIRES: [llength $added] hold buffers"

