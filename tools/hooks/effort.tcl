# Effort of the layout tool's repairs, for each stage that repairs timing (the setting is not kept in the database)
set_effort high
