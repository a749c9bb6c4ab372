s/\(drained_q <= drained_next & ~ctl_start & \)~start_q;/\1~1'b0;/
