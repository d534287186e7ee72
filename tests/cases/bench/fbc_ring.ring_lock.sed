# Every frame refused while a core write waits, memory resends included
s/(state == STATE_IDLE) \&\& (!core_busy || memory_resend);/(state == STATE_IDLE) \&\& !core_busy;/
