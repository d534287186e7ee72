# A read leaves without waiting for the lines of an earlier flush
s/ && !read_flush_any && !entry_push/ \&\& !entry_push/
