# C0 adds no run of its own: the released list already holds the twelve runs that the sign-off
# bench allows, so the COMMAND_ERROR steps run inside +test=errors (alone as +test=command_error).
