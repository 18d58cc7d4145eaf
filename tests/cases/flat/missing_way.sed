/^ *l1d_way \\g_way\[1\]\.u_way /,/);$/d
