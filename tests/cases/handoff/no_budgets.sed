/^ *set_\(input\|output\)_delay /d
