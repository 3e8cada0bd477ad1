set die_area {0 0 263.412 203.58}
set core_area {2.16 2.16 261.252 201.42}
