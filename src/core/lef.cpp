#include <cmath>
#include <set>

#include "core/lexer.h"

namespace lihir {

namespace {

// Statements that hold no data we use and end at their ';'
const std::set<std::string> skippedStatements = {
    "VERSION",         "BUSBITCHARS",   "DIVIDERCHAR",      "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN",
    "MANUFACTURINGGRID", "CLEARANCEMEASURE", "MAXVIASTACK",        "FIXEDMASK",
    "ANTENNAINPUTGATEAREA", "ANTENNAINOUTDIFFAREA", "ANTENNAOUTPUTDIFFAREA", "INPUTPINANTENNASIZE",
    "OUTPUTPINANTENNASIZE", "INOUTPINANTENNASIZE"};

// Blocks that hold no data we use and end at END <name> or END <keyword>
const std::set<std::string> skippedNamedBlocks = {"VIARULE", "NONDEFAULTRULE"};
const std::set<std::string> skippedKeywordBlocks = {"PROPERTYDEFINITIONS", "SPACING", "ARRAY", "BEGINEXT"};

std::string upper(std::string_view text) {
  std::string result(text);
  for (char& c : result)
    if (c >= 'a' && c <= 'z') c = char(c - 'a' + 'A');
  return result;
}

class LefReader {
 public:
  LefReader(Lexer& lexer, Technology& tech) : lex_(lexer), tech_(tech) {}

  void read() {
    Token token;
    while (lex_.next(token)) {
      std::string keyword = upper(token.text);
      if (keyword == "END") {
        Token what = lex_.take("LIBRARY");
        if (!keywordIs(what.text, "LIBRARY")) lex_.fail(what, "unexpected END " + std::string(what.text));
        return;
      }
      if (keyword == "UNITS") {
        readUnits();
      } else if (keyword == "LAYER") {
        readLayer();
      } else if (keyword == "VIA") {
        readVia();
      } else if (keyword == "SITE") {
        readSite();
      } else if (keyword == "MACRO") {
        readMacro();
      } else if (keyword == "USEMINSPACING") {
        readUseMinSpacing();
      } else if (skippedStatements.count(keyword)) {
        lex_.skipStatement();
      } else if (skippedNamedBlocks.count(keyword)) {
        Token name = lex_.take("name");
        skipUntilEnd(name.text);
      } else if (skippedKeywordBlocks.count(keyword)) {
        if (keyword == "BEGINEXT") {
          skipUntilWord("ENDEXT");
        } else {
          skipUntilEnd(keyword);
        }
      } else {
        lex_.fail(token, "unknown LEF statement '" + std::string(token.text) + "'");
      }
    }
  }

 private:
  // USEMINSPACING OBS ON|OFF ; (PIN is obsolete and read as nothing)
  void readUseMinSpacing() {
    Token what = lex_.take("USEMINSPACING object");
    Token value = lex_.take("ON or OFF");
    std::string state = upper(value.text);
    if (state != "ON" && state != "OFF") lex_.fail(value, "USEMINSPACING takes ON or OFF");
    if (keywordIs(what.text, "OBS")) tech_.useMinSpacingObs = state == "ON";
    lex_.expect(";");
  }

  Coord dbu(double microns) const { return Coord(std::llround(microns * double(tech_.dbuPerMicron))); }
  Coord dbuNumber(const char* what) { return dbu(lex_.number(what)); }

  void skipUntilEnd(std::string_view name) {
    Token token;
    while (lex_.next(token)) {
      if (keywordIs(token.text, "END")) {
        Token what;
        if (!lex_.next(what)) break;
        if (what.text == name || keywordIs(what.text, upper(name))) return;
      }
    }
    lex_.fail("unexpected end of file, missing END " + std::string(name));
  }

  void skipUntilWord(std::string_view word) {
    Token token;
    while (lex_.next(token))
      if (keywordIs(token.text, word)) return;
    lex_.fail("unexpected end of file, missing " + std::string(word));
  }

  // Reads END <name>, where the keyword END was already read
  void expectEndName(std::string_view name) {
    Token what = lex_.take("name after END");
    if (what.text != name) lex_.fail(what, "expected END " + std::string(name) + ", found END " + std::string(what.text));
  }

  void readUnits() {
    Token token;
    while (true) {
      token = lex_.take("END UNITS");
      std::string keyword = upper(token.text);
      if (keyword == "END") {
        lex_.expect("UNITS");
        return;
      }
      if (keyword == "DATABASE") {
        Token microns = lex_.take("MICRONS");
        if (!keywordIs(microns.text, "MICRONS")) lex_.fail(microns, "expected MICRONS");
        long long value = lex_.integer("database units");
        if (value <= 0) lex_.fail(token, "database units must be positive");
        bool fixed = unitsSeen_ || !tech_.layers.empty() || !tech_.macros.empty();
        if (fixed && value != tech_.dbuPerMicron)
          lex_.fail(token, "database units differ from the technology LEF's");
        tech_.dbuPerMicron = Coord(value);
        unitsSeen_ = true;
        lex_.expect(";");
      } else {
        lex_.skipStatement();
      }
    }
  }

  // LAYERS

  std::vector<PwlPoint> readRatio() {
    std::vector<PwlPoint> points;
    Token token = lex_.take("ratio or PWL");
    if (keywordIs(token.text, "PWL")) {
      lex_.expect("(");
      while (true) {
        Token open = lex_.take("( or )");
        if (open.text == ")") break;
        if (open.text != "(") lex_.fail(open, "expected ( in PWL");
        PwlPoint point;
        point.diffArea = lex_.number("diffusion area");
        point.ratio = lex_.number("ratio");
        lex_.expect(")");
        points.push_back(point);
      }
    } else {
      points.push_back({0.0, lex_.toNumber(token, "ratio")});
    }
    lex_.expect(";");
    return points;
  }

  void readSpacingTable(Layer& layer) {
    Token kind = lex_.take("PARALLELRUNLENGTH");
    if (!keywordIs(kind.text, "PARALLELRUNLENGTH"))
      lex_.fail(kind, "unsupported SPACINGTABLE " + std::string(kind.text) + " on layer " + layer.name);
    SpacingTable table;
    Token token = lex_.take("run lengths");
    while (!keywordIs(token.text, "WIDTH")) {
      table.parallelRunLengths.push_back(dbu(lex_.toNumber(token, "parallel run length")));
      token = lex_.take("WIDTH");
    }
    while (token.text != ";") {
      if (!keywordIs(token.text, "WIDTH")) lex_.fail(token, "expected WIDTH in SPACINGTABLE");
      table.widths.push_back(dbuNumber("width"));
      std::vector<Coord> row;
      for (size_t i = 0; i < table.parallelRunLengths.size(); ++i) row.push_back(dbuNumber("spacing"));
      table.spacing.push_back(row);
      token = lex_.take("WIDTH or ;");
    }
    if (table.parallelRunLengths.empty() || table.widths.empty()) lex_.fail(kind, "empty SPACINGTABLE");
    layer.spacingTable = table;
  }

  void readSpacing(Layer& layer) {
    Coord value = dbuNumber("spacing");
    Token token = lex_.take("; or spacing option");
    if (token.text == ";") {
      if (layer.type == LayerType::Cut) {
        layer.cutSpacing = value;
      } else {
        layer.minSpacing = value;
      }
      return;
    }
    if (keywordIs(token.text, "ADJACENTCUTS")) {
      AdjacentCutsRule rule;
      rule.spacing = value;
      rule.cuts = int(lex_.integer("cut count"));
      Token within = lex_.take("WITHIN");
      if (!keywordIs(within.text, "WITHIN")) lex_.fail(within, "expected WITHIN after ADJACENTCUTS");
      rule.within = dbuNumber("within distance");
      Token rest = lex_.take(";");
      if (rest.text != ";") lex_.fail(rest, "unsupported ADJACENTCUTS option '" + std::string(rest.text) + "'");
      layer.adjacentCuts = rule;
      return;
    }
    // Conditional spacing rules (SAMENET, RANGE, ENDOFLINE, ...) do not set the plain minimum
    lex_.skipStatement();
  }

  void readEnclosure(Layer& layer) {
    Token token = lex_.take("enclosure");
    int where = 0;  // 0 both, 1 below, 2 above
    if (keywordIs(token.text, "BELOW")) {
      where = 1;
      token = lex_.take("enclosure");
    } else if (keywordIs(token.text, "ABOVE")) {
      where = 2;
      token = lex_.take("enclosure");
    }
    Enclosure enclosure;
    enclosure.overhang1 = dbu(lex_.toNumber(token, "enclosure"));
    enclosure.overhang2 = dbuNumber("enclosure");
    Token rest = lex_.take(";");
    if (rest.text != ";") {
      // Width- or length-qualified enclosures apply only to wide cuts or long wires, so the plain rule stays
      lex_.skipStatement();
      return;
    }
    if (where != 2) layer.enclosureBelow = enclosure;
    if (where != 1) layer.enclosureAbove = enclosure;
  }

  void readLayer() {
    Token name = lex_.take("layer name");
    Layer layer;
    layer.name = std::string(name.text);
    layer.index = int(tech_.layers.size());
    if (tech_.layerByName.count(layer.name)) lex_.fail(name, "layer " + layer.name + " defined twice");
    bool oxide1 = true;
    bool minSpacingGiven = false;

    while (true) {
      Token token = lex_.take("layer statement");
      std::string keyword = upper(token.text);
      if (keyword == "END") {
        expectEndName(layer.name);
        break;
      }
      if (keyword == "TYPE") {
        std::string type = upper(lex_.take("layer type").text);
        if (type == "ROUTING") {
          layer.type = LayerType::Routing;
        } else if (type == "CUT") {
          layer.type = LayerType::Cut;
        } else if (type == "MASTERSLICE") {
          layer.type = LayerType::Masterslice;
        } else {
          layer.type = LayerType::Other;
        }
        lex_.skipStatement();
      } else if (keyword == "DIRECTION") {
        std::string direction = upper(lex_.take("direction").text);
        if (direction == "HORIZONTAL") {
          layer.direction = 'H';
        } else if (direction == "VERTICAL") {
          layer.direction = 'V';
        } else {
          lex_.fail(token, "unsupported direction " + direction);
        }
        lex_.expect(";");
      } else if (keyword == "PITCH") {
        layer.pitch = dbuNumber("pitch");
        lex_.skipStatement();
      } else if (keyword == "OFFSET") {
        layer.offset = dbuNumber("offset");
        lex_.skipStatement();
      } else if (keyword == "WIDTH") {
        layer.width = dbuNumber("width");
        lex_.expect(";");
      } else if (keyword == "AREA") {
        layer.minArea = lex_.number("area");
        lex_.expect(";");
      } else if (keyword == "THICKNESS") {
        layer.thickness = lex_.number("thickness");
        lex_.expect(";");
      } else if (keyword == "MINIMUMDENSITY") {
        layer.minDensity = lex_.number("density");
        lex_.expect(";");
      } else if (keyword == "MAXIMUMDENSITY") {
        layer.maxDensity = lex_.number("density");
        lex_.expect(";");
      } else if (keyword == "DENSITYCHECKWINDOW") {
        Coord width = dbuNumber("window width");
        Coord height = dbuNumber("window height");
        if (width != height) lex_.fail(token, "non-square DENSITYCHECKWINDOW is not supported");
        layer.densityWindow = width;
        lex_.expect(";");
      } else if (keyword == "DENSITYCHECKSTEP") {
        layer.densityStep = dbuNumber("step");
        lex_.expect(";");
      } else if (keyword == "SPACING") {
        bool hadMinimum = layer.minSpacing != 0;
        readSpacing(layer);
        if (!hadMinimum && layer.minSpacing != 0) minSpacingGiven = true;
      } else if (keyword == "SPACINGTABLE") {
        readSpacingTable(layer);
      } else if (keyword == "ENCLOSURE") {
        readEnclosure(layer);
      } else if (keyword == "RESISTANCE") {
        Token value = lex_.take("resistance");
        if (keywordIs(value.text, "RPERSQ")) value = lex_.take("resistance");
        layer.resistancePerSquare = lex_.toNumber(value, "resistance");
        lex_.expect(";");
      } else if (keyword == "CAPACITANCE") {
        Token kind = lex_.take("CPERSQDIST");
        if (!keywordIs(kind.text, "CPERSQDIST")) lex_.fail(kind, "expected CPERSQDIST");
        layer.capacitancePerSquareDist = lex_.number("capacitance");
        lex_.expect(";");
      } else if (keyword == "EDGECAPACITANCE") {
        layer.edgeCapacitance = lex_.number("edge capacitance");
        lex_.expect(";");
      } else if (keyword == "ANTENNAMODEL") {
        oxide1 = keywordIs(lex_.take("oxide").text, "OXIDE1");
        lex_.expect(";");
      } else if (keyword == "ANTENNAAREARATIO" || keyword == "ANTENNACUMAREARATIO") {
        double value = lex_.number("ratio");
        lex_.expect(";");
        if (oxide1) (keyword == "ANTENNAAREARATIO" ? layer.antenna.areaRatio : layer.antenna.cumAreaRatio) = value;
      } else if (keyword == "ANTENNADIFFAREARATIO" || keyword == "ANTENNACUMDIFFAREARATIO") {
        std::vector<PwlPoint> points = readRatio();
        if (oxide1)
          (keyword == "ANTENNADIFFAREARATIO" ? layer.antenna.diffAreaRatio : layer.antenna.cumDiffAreaRatio) = points;
      } else {
        lex_.skipStatement();
      }
    }

    if (layer.type == LayerType::Routing && !minSpacingGiven && !layer.spacingTable.spacing.empty())
      layer.minSpacing = layer.spacingTable.spacing[0][0];
    int routingBelow = 0;
    for (const Layer& other : tech_.layers)
      if (other.type == LayerType::Routing) ++routingBelow;
    if (layer.type == LayerType::Routing) layer.routingLevel = routingBelow + 1;
    if (layer.type == LayerType::Cut) layer.cutLevel = routingBelow;
    tech_.layerByName[layer.name] = layer.index;
    tech_.layers.push_back(std::move(layer));
  }

  // VIAS

  int layerIndex(const Token& token) {
    auto found = tech_.layerByName.find(std::string(token.text));
    if (found == tech_.layerByName.end()) lex_.fail(token, "unknown layer '" + std::string(token.text) + "'");
    return found->second;
  }

  Rect readRect() {
    Token first = lex_.take("rectangle");
    if (keywordIs(first.text, "MASK")) {
      lex_.integer("mask");
      first = lex_.take("rectangle");
    }
    double x1 = lex_.toNumber(first, "coordinate");
    double y1 = lex_.number("coordinate");
    double x2 = lex_.number("coordinate");
    double y2 = lex_.number("coordinate");
    lex_.expect(";");
    Coord a = dbu(x1), b = dbu(y1), c = dbu(x2), d = dbu(y2);
    return {std::min(a, c), std::min(b, d), std::max(a, c), std::max(b, d)};
  }

  std::vector<Rect> readPolygon() {
    std::vector<Point> points;
    Token token = lex_.take("polygon");
    if (keywordIs(token.text, "MASK")) {
      lex_.integer("mask");
      token = lex_.take("polygon");
    }
    while (token.text != ";") {
      Coord x = dbu(lex_.toNumber(token, "coordinate"));
      Coord y = dbuNumber("coordinate");
      points.push_back({x, y});
      token = lex_.take("coordinate or ;");
    }
    try {
      return polygonToRects(points);
    } catch (const InputError& error) {
      lex_.fail(token, error.what());
    }
  }

  void readVia() {
    Token name = lex_.take("via name");
    ViaDef via;
    via.name = std::string(name.text);
    Token token = lex_.take("via statement");
    while (keywordIs(token.text, "DEFAULT") || keywordIs(token.text, "GENERATED")) {
      if (keywordIs(token.text, "DEFAULT")) via.isDefault = true;
      token = lex_.take("via statement");
    }
    if (token.text == ";") token = lex_.take("via statement");

    int currentLayer = -1;
    GeneratedVia rule;
    bool generated = false;
    while (true) {
      std::string keyword = upper(token.text);
      if (keyword == "END") {
        expectEndName(via.name);
        break;
      }
      if (keyword == "LAYER") {
        currentLayer = layerIndex(lex_.take("layer"));
        lex_.skipStatement();
      } else if (keyword == "RECT") {
        if (currentLayer < 0) lex_.fail(token, "RECT before LAYER in via " + via.name);
        via.shapes.push_back({currentLayer, readRect()});
      } else if (keyword == "POLYGON") {
        if (currentLayer < 0) lex_.fail(token, "POLYGON before LAYER in via " + via.name);
        for (const Rect& rect : readPolygon()) via.shapes.push_back({currentLayer, rect});
      } else if (keyword == "VIARULE") {
        generated = true;
        lex_.skipStatement();
      } else if (keyword == "CUTSIZE") {
        rule.cutWidth = dbuNumber("cut size");
        rule.cutHeight = dbuNumber("cut size");
        lex_.expect(";");
      } else if (keyword == "LAYERS") {
        rule.bottomLayer = layerIndex(lex_.take("layer"));
        rule.cutLayer = layerIndex(lex_.take("layer"));
        rule.topLayer = layerIndex(lex_.take("layer"));
        lex_.expect(";");
      } else if (keyword == "CUTSPACING") {
        rule.spacingX = dbuNumber("cut spacing");
        rule.spacingY = dbuNumber("cut spacing");
        lex_.expect(";");
      } else if (keyword == "ENCLOSURE") {
        rule.bottomEnclosureX = dbuNumber("enclosure");
        rule.bottomEnclosureY = dbuNumber("enclosure");
        rule.topEnclosureX = dbuNumber("enclosure");
        rule.topEnclosureY = dbuNumber("enclosure");
        lex_.expect(";");
      } else if (keyword == "ROWCOL") {
        rule.rows = int(lex_.integer("rows"));
        rule.columns = int(lex_.integer("columns"));
        lex_.expect(";");
      } else if (keyword == "ORIGIN") {
        rule.originX = dbuNumber("origin");
        rule.originY = dbuNumber("origin");
        lex_.expect(";");
      } else if (keyword == "OFFSET") {
        rule.bottomOffsetX = dbuNumber("offset");
        rule.bottomOffsetY = dbuNumber("offset");
        rule.topOffsetX = dbuNumber("offset");
        rule.topOffsetY = dbuNumber("offset");
        lex_.expect(";");
      } else if (keyword == "PATTERN") {
        lex_.fail(token, "via " + via.name + ": cut PATTERN is not supported");
      } else {
        lex_.skipStatement();
      }
      token = lex_.take("via statement");
    }

    if (generated) {
      if (rule.cutLayer < 0) lex_.fail(name, "generated via " + via.name + " has no LAYERS");
      via.shapes = expandGeneratedVia(rule);
    }
    if (!classifyViaLayers(tech_, via)) lex_.fail(name, "via " + via.name + " has no cut between two layers");
    if (tech_.viaByName.count(via.name)) lex_.fail(name, "via " + via.name + " defined twice");
    tech_.viaByName[via.name] = int(tech_.vias.size());
    tech_.vias.push_back(std::move(via));
  }

  // SITES AND MACROS

  void readSite() {
    Token name = lex_.take("site name");
    Site site;
    site.name = std::string(name.text);
    while (true) {
      Token token = lex_.take("site statement");
      if (keywordIs(token.text, "END")) {
        expectEndName(site.name);
        break;
      }
      if (keywordIs(token.text, "SIZE")) {
        site.width = dbuNumber("width");
        lex_.expect("BY");
        site.height = dbuNumber("height");
        lex_.expect(";");
      } else {
        lex_.skipStatement();
      }
    }
    for (const Site& other : tech_.sites)
      if (other.name == site.name) lex_.fail(name, "site " + site.name + " defined twice");
    tech_.sites.push_back(site);
  }

  // LAYER, RECT, POLYGON and VIA statements of a PORT or OBS, up to its END
  void readGeometry(std::vector<PinShape>& shapes, Point origin) {
    int currentLayer = -1;
    Coord spacing = -1, ruleWidth = -1;
    while (true) {
      Token token = lex_.take("geometry");
      std::string keyword = upper(token.text);
      if (keyword == "END") return;
      if (keyword == "LAYER") {
        currentLayer = layerIndex(lex_.take("layer"));
        spacing = ruleWidth = -1;
        // LAYER name [EXCEPTPGNET] [SPACING s | DESIGNRULEWIDTH w] ;
        while (true) {
          Token word = lex_.take("LAYER option or ';'");
          if (word.text == ";") break;
          std::string option = upper(word.text);
          if (option == "SPACING") {
            spacing = dbuNumber("obstruction spacing");
          } else if (option == "DESIGNRULEWIDTH") {
            ruleWidth = dbuNumber("obstruction design rule width");
          } else if (option == "MASK") {
            lex_.take("mask");
          } else if (option != "EXCEPTPGNET") {
            lex_.fail(word, "unknown LAYER option '" + std::string(word.text) + "'");
          }
        }
      } else if (keyword == "RECT") {
        if (currentLayer < 0) lex_.fail(token, "RECT before LAYER");
        shapes.push_back({currentLayer, readRect().shifted(origin.x, origin.y), spacing, ruleWidth});
      } else if (keyword == "POLYGON") {
        if (currentLayer < 0) lex_.fail(token, "POLYGON before LAYER");
        for (const Rect& rect : readPolygon())
          shapes.push_back({currentLayer, rect.shifted(origin.x, origin.y), spacing, ruleWidth});
      } else if (keyword == "VIA") {
        Token first = lex_.take("via position");
        if (keywordIs(first.text, "MASK")) {
          lex_.take("mask");
          first = lex_.take("via position");
        }
        Coord x = dbu(lex_.toNumber(first, "coordinate"));
        Coord y = dbuNumber("coordinate");
        Token viaName = lex_.take("via name");
        auto found = tech_.viaByName.find(std::string(viaName.text));
        if (found == tech_.viaByName.end()) lex_.fail(viaName, "unknown via '" + std::string(viaName.text) + "'");
        for (const ViaShape& shape : tech_.vias[size_t(found->second)].shapes)
          shapes.push_back({shape.layer, shape.rect.shifted(x + origin.x, y + origin.y)});
        lex_.expect(";");
      } else if (keyword == "PATH") {
        lex_.fail(token, "PATH geometry in a macro is not supported");
      } else {
        lex_.skipStatement();
      }
    }
  }

  void readPin(Macro& macro, Point origin) {
    Token name = lex_.take("pin name");
    MacroPin pin;
    pin.name = std::string(name.text);
    bool oxide1 = true;
    while (true) {
      Token token = lex_.take("pin statement");
      std::string keyword = upper(token.text);
      if (keyword == "END") {
        expectEndName(pin.name);
        break;
      }
      if (keyword == "DIRECTION") {
        pin.direction = upper(lex_.take("direction").text);
        lex_.skipStatement();
      } else if (keyword == "USE") {
        std::string use = upper(lex_.take("use").text);
        if (use == "SIGNAL") {
          pin.use = PinUse::Signal;
        } else if (use == "CLOCK") {
          pin.use = PinUse::Clock;
        } else if (use == "POWER") {
          pin.use = PinUse::Power;
        } else if (use == "GROUND") {
          pin.use = PinUse::Ground;
        } else if (use == "ANALOG") {
          pin.use = PinUse::Analog;
        } else {
          pin.use = PinUse::Other;
        }
        lex_.expect(";");
      } else if (keyword == "ANTENNAMODEL") {
        oxide1 = keywordIs(lex_.take("oxide").text, "OXIDE1");
        lex_.expect(";");
      } else if (keyword == "ANTENNAGATEAREA") {
        double value = lex_.number("gate area");
        lex_.skipStatement();
        if (oxide1) pin.antennaGateArea = std::max(pin.antennaGateArea, value);
      } else if (keyword == "ANTENNADIFFAREA") {
        double value = lex_.number("diffusion area");
        lex_.skipStatement();
        pin.antennaDiffArea = std::max(pin.antennaDiffArea, value);
      } else if (keyword == "PORT") {
        readGeometry(pin.shapes, origin);
      } else {
        lex_.skipStatement();
      }
    }
    if (macro.pinIndex(pin.name) >= 0) lex_.fail(name, "pin " + pin.name + " defined twice in " + macro.name);
    macro.pins.push_back(std::move(pin));
  }

  void readMacro() {
    Token name = lex_.take("macro name");
    Macro macro;
    macro.name = std::string(name.text);
    Point origin;
    while (true) {
      Token token = lex_.take("macro statement");
      std::string keyword = upper(token.text);
      if (keyword == "END") {
        expectEndName(macro.name);
        break;
      }
      if (keyword == "CLASS") {
        std::string text;
        Token word = lex_.take("class");
        while (word.text != ";") {
          if (!text.empty()) text += ' ';
          text += upper(word.text);
          word = lex_.take("class");
        }
        macro.macroClass = text;
      } else if (keyword == "ORIGIN") {
        origin.x = dbuNumber("origin");
        origin.y = dbuNumber("origin");
        lex_.expect(";");
      } else if (keyword == "SIZE") {
        macro.width = dbuNumber("width");
        lex_.expect("BY");
        macro.height = dbuNumber("height");
        lex_.expect(";");
      } else if (keyword == "SITE") {
        macro.site = std::string(lex_.take("site").text);
        lex_.skipStatement();
      } else if (keyword == "PIN") {
        readPin(macro, origin);
      } else if (keyword == "OBS") {
        readGeometry(macro.obstructions, origin);
      } else if (keyword == "DENSITY") {
        skipUntilWord("END");
      } else {
        lex_.skipStatement();
      }
    }
    if (tech_.macroByName.count(macro.name)) lex_.fail(name, "macro " + macro.name + " defined twice");
    tech_.macroByName[macro.name] = int(tech_.macros.size());
    tech_.macros.push_back(std::move(macro));
  }

  Lexer& lex_;
  Technology& tech_;
  bool unitsSeen_ = false;
};

}  // namespace

// GENERATED VIAS

std::vector<ViaShape> expandGeneratedVia(const GeneratedVia& rule) {
  std::vector<ViaShape> shapes;
  Coord arrayWidth = rule.columns * rule.cutWidth + (rule.columns - 1) * rule.spacingX;
  Coord arrayHeight = rule.rows * rule.cutHeight + (rule.rows - 1) * rule.spacingY;
  Rect array{-arrayWidth / 2, -arrayHeight / 2, -arrayWidth / 2 + arrayWidth, -arrayHeight / 2 + arrayHeight};
  array = array.shifted(rule.originX, rule.originY);

  Rect bottom{array.xlo - rule.bottomEnclosureX, array.ylo - rule.bottomEnclosureY, array.xhi + rule.bottomEnclosureX,
              array.yhi + rule.bottomEnclosureY};
  Rect top{array.xlo - rule.topEnclosureX, array.ylo - rule.topEnclosureY, array.xhi + rule.topEnclosureX,
           array.yhi + rule.topEnclosureY};
  shapes.push_back({rule.bottomLayer, bottom.shifted(rule.bottomOffsetX, rule.bottomOffsetY)});
  for (int r = 0; r < rule.rows; ++r) {
    for (int c = 0; c < rule.columns; ++c) {
      Coord x = array.xlo + c * (rule.cutWidth + rule.spacingX);
      Coord y = array.ylo + r * (rule.cutHeight + rule.spacingY);
      shapes.push_back({rule.cutLayer, {x, y, x + rule.cutWidth, y + rule.cutHeight}});
    }
  }
  shapes.push_back({rule.topLayer, top.shifted(rule.topOffsetX, rule.topOffsetY)});
  return shapes;
}

bool classifyViaLayers(const Technology& tech, ViaDef& via) {
  int cut = -1, lowest = -1, highest = -1;
  for (const ViaShape& shape : via.shapes) {
    const Layer& layer = tech.layers.at(size_t(shape.layer));
    if (layer.type == LayerType::Cut) {
      if (cut >= 0 && cut != shape.layer) return false;
      cut = shape.layer;
    } else {
      if (lowest < 0 || shape.layer < lowest) lowest = shape.layer;
      if (highest < 0 || shape.layer > highest) highest = shape.layer;
    }
  }
  if (cut < 0 || lowest < 0 || !(lowest < cut && cut < highest)) return false;
  via.cutLayer = cut;
  via.bottomLayer = lowest;
  via.topLayer = highest;
  return true;
}

// READER ENTRY

void readLef(const std::string& path, Technology& tech) {
  std::string text = readWholeFile(path);
  Lexer lexer(text, path);
  LefReader reader(lexer, tech);
  reader.read();

  // Via1 gives no WIDTH in the technology LEF, so a cut layer takes its cut size from its first single-cut via
  for (Layer& layer : tech.layers) {
    if (layer.type != LayerType::Cut || layer.width != 0) continue;
    for (const ViaDef& via : tech.vias) {
      if (via.cutLayer != layer.index || via.cutCount() != 1) continue;
      Rect cut = via.bounds(layer.index);
      layer.width = std::min(cut.width(), cut.height());
      break;
    }
  }
}

}  // namespace lihir
