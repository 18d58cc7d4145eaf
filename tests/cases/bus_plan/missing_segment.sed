/^figure\trefill_write\tway_pin_to_register\tsetup_slack_ps\t/d
