# EXTRACTION OF A SAVED DATABASE, IN A SESSION OF ITS OWN
# extract_parasitics orders each net's wires and drops the detailed router's patches (the
# RECT shapes that mend via enclosure): on the release build's lane, a database saved after
# an in-session extraction had none of R12's 71,516 left, and sign-off's drc found 9,680
# V1.M2.EN.2 markers. A round that needs parasitics before its database is saved therefore
# writes the database and extracts it here: EXTRACT_ODB in, EXTRACT_SPEF out.
source flow/lib/kit.tcl
set_thread_count $::env(THREADS)
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
