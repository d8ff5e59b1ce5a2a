# The line outputs get 1900 ps outside the block instead of 800.
s/-max 800 \$line_outputs$/-max 1900 $line_outputs/
