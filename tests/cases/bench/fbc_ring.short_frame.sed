# A frame cut short still issues its access
/STATE_COLLECT: begin/,/end else if/{
  s/state <= STATE_IDLE;/state <= STATE_ISSUE;/
}
