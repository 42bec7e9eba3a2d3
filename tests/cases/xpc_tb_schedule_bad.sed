/^        first_ps = /d
s/clear_trial(lane, first_ps, fell_at - ahead, fall);/clear_trial(lane, first_ps + trial * common_ps, fell_at - ahead, fall);/
