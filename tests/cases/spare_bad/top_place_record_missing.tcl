# the creation record lost, as by a database written without its properties
odb::dbProperty_destroy [odb::dbStringProperty_find [ord::get_db_block] spare_places]
