# Before global routing: the repair margins

set ::env(SETUP_SLACK_MARGIN) $::env(ENGINE_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(ENGINE_HOLD_MARGIN)
