set_thread_count $::env(THREADS)
read_db $::env(INPUT)

# every layer that the partition uses is blocked over its whole area, so the
# top crosses it on M7 alone
write_abstract_lef -bloat_occupied_layers $::env(VIEW).tmp
file rename -force $::env(VIEW).tmp $::env(VIEW)
