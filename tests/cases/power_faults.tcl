# Idle activity replaced by the full-load run's, as if the lanes never stopped their clocks
dict set activity idle [dict get $activity workload]
