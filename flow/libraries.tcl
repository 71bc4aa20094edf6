foreach lib $liberty_files {
  read_liberty $lib
}
set_thread_count $::env(LAYOUT_THREADS)
