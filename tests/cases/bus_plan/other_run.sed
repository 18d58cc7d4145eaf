s/^\(FIGURE flat_slow_setup_worst_slack_ps\) .*/\1 -12.3/
