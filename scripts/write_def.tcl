# Writes the DEF of a database, for the layout pictures in runs/
# Usage: ODB=IN.odb DEF=OUT.def openroad -no_init -exit scripts/write_def.tcl
read_db $::env(ODB)
write_def $::env(DEF)
