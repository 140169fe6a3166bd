cd /project && bench +verilator+seed+1 +test=workload +period_ns=7.5 +so_counts=activity/counts.txt +so_from_ns=235018.4 +so_to_ns=362148.4
