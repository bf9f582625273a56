project = "Ritzville-XBAR"
master_doc = "index"
exclude_patterns = ["_build"]
html_theme = "alabaster"
