/^      flush_count <= 4'd0;$/{
s//      flush_count <= flush_next;/
b
}
s/^      flush_count <= flush_next;$/      flush_count <= 4'd0;/
