# The aim that the layout stages leave in the database would put crosstalk into the
# views' arcs and minimum period, so the views are timed without it.
set_signoff_aim -off
