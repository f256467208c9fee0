# Released views

Every file below this folder is generated. `make bank-release` (scripts/release_views.py) copies the bank's LEF and
its Liberty views at the slow, typical and fast corners from the bank's build into `views/ptr_bank`, and the top is
implemented on them. Sign-off of the bank fails when they differ from the views that its build writes. Do not edit
them by hand. When the bank changes, run `make bank-release`, commit the new views and rebuild the top from its
floorplan.
